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

  // Test mode bypass. Kit muxes keep rst_in_n off both outputs while test_mode is low; synthesis built the
  // synchronous one with a consensus term through which rst_in_n reached the clk registers.
  sg13g2_mux2_1 u_async_bypass (
    .A0(async_stages[1]),
    .A1(rst_in_n),
    .S(test_mode),
    .X(rst_async_n)
  );

  sg13g2_mux2_1 u_sync_bypass (
    .A0(sync_stages[1]),
    .A1(rst_in_n),
    .S(test_mode),
    .X(rst_sync_n)
  );

endmodule
