module cordic_iter_tb;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               start = 1'b0;
  logic signed [19:0] x_in = '0;
  logic signed [19:0] y_in = '0;
  logic               done;
  logic [31:0]        angle;

  rcp_cordic_iter #(
    .WIDTH(20)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .x_in(x_in),
    .y_in(y_in),
    .done(done),
    .angle(angle)
  );

  always #4 clk = ~clk;

  logic [95:0] vectors [4096];
  int          count;
  int          errors = 0;
  int          runs = 0;
  string       path;

  task automatic fail(input string text);
    if (errors < 5) begin
      $display("UNIT FAIL: %s", text);
    end
    errors++;
  endtask

  // one vectoring run, done exactly 17 cycles after the start cycle
  task automatic vectoring(input logic [95:0] vector);
    @(negedge clk);
    start = 1'b1;
    x_in = vector[19:0];
    y_in = vector[39:20];
    @(negedge clk);
    start = 1'b0;
    x_in = ~x_in;
    for (int cycle = 1; cycle <= 20; cycle++) begin
      if (done !== (cycle == 17)) begin
        fail($sformatf("done is %b %0d cycles after the start", done, cycle));
      end
      if (cycle == 17 && angle !== vector[71:40]) begin
        fail($sformatf("cordic(%0d, %0d) gave %h, expected %h", $signed(vector[19:0]),
                       $signed(vector[39:20]), angle, vector[71:40]));
      end
      @(negedge clk);
    end
    runs++;
  endtask

  // a start cut off by rst_n after some iterations: no done may follow
  task automatic cut_off(input logic [95:0] vector, input int iterations, input int length);
    @(negedge clk);
    start = 1'b1;
    x_in = vector[19:0];
    y_in = vector[39:20];
    @(negedge clk);
    start = 1'b0;
    repeat (iterations) @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < 40; cycle++) begin
      if (done !== 1'b0) begin
        fail($sformatf("done %0d cycles after a reset that cut a run off at iteration %0d",
                       cycle, iterations));
      end
      @(negedge clk);
    end
    runs++;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path) || !$value$plusargs("count=%d", count)) begin
      $fatal(1, "UNIT FAIL: +vectors and +count are needed");
    end
    $readmemh(path, vectors);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int index = 0; index < 64 && index < count; index++) begin
      vectoring(vectors[index]);
    end
    for (int iterations = 0; iterations < 16; iterations++) begin
      cut_off(vectors[iterations], iterations, 1 + iterations % 3);
      vectoring(vectors[64 + iterations]);
    end

    if (errors != 0) begin
      $fatal(1, "UNIT FAIL: %0d errors", errors);
    end
    $display("UNIT PASS: %0d runs", runs);
    $finish;
  end

endmodule
