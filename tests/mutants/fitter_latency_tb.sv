module fitter_latency_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [27:0] in_burst = '0;
  logic        trig_accept = 1'b0;
  logic        trig_release = 1'b0;
  logic        fit_idle;
  logic        block_load;
  logic        staged_valid;
  logic [1:0]  staged_tag;
  logic [31:0] staged_theta;
  logic [31:0] staged_freq;
  logic [23:0] afc_word;
  logic        afc_update;
  logic [15:0] release_latency_max;

  rcp_burst_fitter dut (
    .clk(clk),
    .scan_en(1'b0),
    .rst_async_n(rst_n),
    .rst_sync_n(rst_n),
    .in_valid(in_valid),
    .in_burst(in_burst),
    .trig_accept(trig_accept),
    .trig_prf(1'b0),
    .trig_tag(2'd0),
    .cfg_fit_if(32'h4000_0000),
    .trig_release(trig_release),
    .fit_idle(fit_idle),
    .block_load(block_load),
    .staged_valid(staged_valid),
    .staged_tag(staged_tag),
    .staged_theta(staged_theta),
    .staged_freq(staged_freq),
    .afc_word(afc_word),
    .afc_update(afc_update),
    .release_latency_max(release_latency_max)
  );

  always #4 clk = ~clk;

  int errors = 0;
  int releases = 0;

  task automatic fail(input string text);
    if (errors < 5) begin
      $display("UNIT FAIL: %s", text);
    end
    errors++;
  endtask

  // One pulse: the trigger with the first burst word, 31 more words, and the release in cycle
  // t31 + latency. The register keeps the largest latency since rst_n and takes a new one on the
  // second clk edge after the release edge.
  task automatic pulse(input int latency, input logic [15:0] expected);
    logic [15:0] previous;

    if (fit_idle !== 1'b1) begin
      fail("fitter not idle at the trigger");
    end
    trig_accept = 1'b1;
    in_burst = 28'($urandom);
    @(negedge clk);
    trig_accept = 1'b0;
    for (int word = 1; word < 32; word++) begin
      in_valid = 1'b1;
      in_burst = 28'($urandom);
      @(negedge clk);
    end
    in_valid = 1'b0;

    repeat (latency - 1) @(negedge clk);
    if (staged_valid !== 1'b1) begin
      fail($sformatf("no staged words to release at latency %0d", latency));
    end
    previous = release_latency_max;
    trig_release = 1'b1;
    @(negedge clk);
    trig_release = 1'b0;
    releases++;

    for (int edge_count = 1; edge_count <= 2; edge_count++) begin
      if (release_latency_max !== previous) begin
        fail($sformatf("latency %0d: %0d after %0d edges, expected %0d until the second edge", latency,
                       release_latency_max, edge_count, previous));
      end
      @(negedge clk);
    end
    if (release_latency_max !== expected) begin
      fail($sformatf("latency %0d: register %0d, expected %0d", latency, release_latency_max, expected));
    end
    repeat (3) @(negedge clk);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // rising, then shorter releases that must leave the largest
    pulse(70, 16'd70);
    pulse(95, 16'd95);
    pulse(80, 16'd95);
    pulse(70, 16'd95);
    pulse(96, 16'd96);

    // rst_n clears it
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (release_latency_max !== 16'd0) begin
      fail($sformatf("register %0d after rst_n, expected 0", release_latency_max));
    end
    pulse(72, 16'd72);
    pulse(71, 16'd72);

    if (errors != 0) begin
      $fatal(1, "UNIT FAIL: %0d errors", errors);
    end
    $display("UNIT PASS: %0d releases, the largest latency kept", releases);
    $finish;
  end

endmodule
