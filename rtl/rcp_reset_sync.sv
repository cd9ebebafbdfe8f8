module rcp_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_async_n,
  output logic rst_sync_n
);

  logic [1:0] async_stages;
  logic [1:0] sync_stages;

  // asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      async_stages <= 2'b00;
    end else begin
      async_stages <= {async_stages[0], 1'b1};
    end
  end

  // fully synchronous copy
  always_ff @(posedge clk) begin
    sync_stages <= {sync_stages[0], rst_in_n};
  end

  // test mode bypass
  assign rst_async_n = test_mode ? rst_in_n : async_stages[1];
  assign rst_sync_n = test_mode ? rst_in_n : sync_stages[1];

endmodule
