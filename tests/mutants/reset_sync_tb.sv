module reset_sync_tb;

  logic clk = 1'b0;
  logic rst_in_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst_async_n;
  logic rst_sync_n;
  int   errors = 0;

  rcp_reset_sync dut (
    .clk(clk),
    .rst_in_n(rst_in_n),
    .test_mode(test_mode),
    .rst_async_n(rst_async_n),
    .rst_sync_n(rst_sync_n)
  );

  always #5 clk = ~clk;

  task automatic expect_outputs(input logic async_value, input logic sync_value, input string step);
    if (rst_async_n !== async_value || rst_sync_n !== sync_value) begin
      $display("%s: rst_async_n %b rst_sync_n %b, expected %b %b", step, rst_async_n, rst_sync_n, async_value,
               sync_value);
      errors++;
    end
  endtask

  initial begin
    // functional mode: assert at once, release two clocks later
    repeat (3) @(posedge clk);
    #1 expect_outputs(1'b0, 1'b0, "func in reset");
    rst_in_n = 1'b1;
    repeat (3) @(posedge clk);
    #1 expect_outputs(1'b1, 1'b1, "func released");

    // test mode: both outputs follow the reset input, with no clock
    test_mode = 1'b1;
    #1 expect_outputs(1'b1, 1'b1, "test mode high");
    rst_in_n = 1'b0;
    #1 expect_outputs(1'b0, 1'b0, "test mode low");
    rst_in_n = 1'b1;
    #1 expect_outputs(1'b1, 1'b1, "test mode high again");

    if (errors != 0) begin
      $fatal(1, "UNIT FAIL: %0d errors", errors);
    end
    $display("UNIT PASS: functional release and test-mode bypass");
    $finish;
  end

endmodule
