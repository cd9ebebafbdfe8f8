module cordic_pipe_tb;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               in_valid = 1'b0;
  logic signed [19:0] in_x = '0;
  logic signed [19:0] in_y = '0;
  logic               out_valid;
  logic               busy;
  logic [31:0]        angle;
  logic [21:0]        magnitude;

  rcp_cordic_pipe #(
    .WIDTH(20)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_x(in_x),
    .in_y(in_y),
    .out_valid(out_valid),
    .busy(busy),
    .angle(angle),
    .magnitude(magnitude)
  );

  always #4 clk = ~clk;

  logic [95:0] vectors [4096];
  logic [95:0] expected [$];
  int          count;
  int          checked = 0;
  int          errors = 0;
  string       path;

  // outputs are read at the falling edge
  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      if (expected.size() == 0) begin
        $display("UNIT FAIL: out_valid with no vector in flight");
        errors++;
      end else begin
        logic [95:0] vector;
        vector = expected.pop_front();
        if (angle !== vector[71:40] || magnitude !== vector[93:72]) begin
          if (errors < 5) begin
            $display("UNIT FAIL: cordic(%0d, %0d) gave angle %h magnitude %0d, expected %h and %0d",
                     $signed(vector[19:0]), $signed(vector[39:20]), angle, magnitude,
                     vector[71:40], vector[93:72]);
          end
          errors++;
        end
        checked++;
      end
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", path) || !$value$plusargs("count=%d", count)) begin
      $fatal(1, "UNIT FAIL: +vectors and +count are needed");
    end
    $readmemh(path, vectors);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // back to back, with an idle cycle after every seventh vector
    for (int index = 0; index < count; index++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_x = vectors[index][19:0];
      in_y = vectors[index][39:20];
      expected.push_back(vectors[index]);
      if (index % 7 == 6) begin
        @(negedge clk);
        in_valid = 1'b0;
        in_x = ~in_x;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (12) @(negedge clk);

    if (checked != count) begin
      $display("UNIT FAIL: %0d of %0d vectors came out", checked, count);
      errors++;
    end
    if (busy) begin
      $display("UNIT FAIL: busy after the pipeline drained");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "UNIT FAIL: %0d errors", errors);
    end
    $display("UNIT PASS: %0d vectors", checked);
    $finish;
  end

endmodule
