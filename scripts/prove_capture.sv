module prove_capture (
  input logic        formal_clock,
  input logic        arst_async_n,
  input logic        arst_sync_n,
  input logic        rst_async_n,
  input logic        rst_sync_n,
  input logic [11:0] s_axil_awaddr,
  input logic        s_axil_awvalid,
  input logic [31:0] s_axil_wdata,
  input logic [3:0]  s_axil_wstrb,
  input logic        s_axil_wvalid,
  input logic        s_axil_bready,
  input logic [11:0] s_axil_araddr,
  input logic        s_axil_arvalid,
  input logic        s_axil_rready,
  input logic        block_load
);

  // clk rises every second step, aclk on every second clk edge
  logic [1:0] phase = 2'd0;
  logic       clk;
  logic       aclk;

  always_ff @(posedge formal_clock) begin
    phase <= phase + 2'd1;
  end

  assign clk = ~phase[0];
`ifdef SHIFTED_ACLK
  // self-test: aclk rises on the other clk edges, so the property must fail
  assign aclk = ~phase[1];
`else
  assign aclk = phase[1];
`endif

`ifdef ONE_TRIP
  localparam int TRIPS = 1;
`else
  localparam int TRIPS = 2;
`endif

  rcp_regs #(.TRIPS(TRIPS)) u_regs (
    .aclk(aclk),
    .arst_async_n(arst_async_n),
    .arst_sync_n(arst_sync_n),
    .clk(clk),
    .rst_async_n(rst_async_n),
    .rst_sync_n(rst_sync_n),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(),
    .s_axil_bresp(),
    .s_axil_bvalid(),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(),
    .s_axil_rdata(),
    .s_axil_rresp(),
    .s_axil_rvalid(),
    .s_axil_rready(s_axil_rready),
    .cfg_gate_len(),
    .cfg_gate_count(),
    .cfg_block_pulses(),
    .cfg_gate_shift(),
    .cfg_fit_if(),
    .cfg_unfold_na(),
    .cfg_range_delay(),
    .dropped_words('0),
    .rejected_triggers('0),
    .dropped_records('0),
    .skid_high_water('0),
    .release_latency('0),
    .radials('0),
    .short_block_event(1'b0),
    .long_block_event(1'b0),
    .short_pulse_event(1'b0),
    .drop_word_event(1'b0),
    .reject_event(1'b0),
    .drop_record_event(1'b0),
    .block_load(block_load)
  );

  // from an aclk edge to the clk edge after it, awready and awready_seen are never both high, so the capture of
  // commit_seen and clear6_seen on the clk edge between two aclk edges takes 0
  always_comb begin
    if (phase == 2'd2 || phase == 2'd3) begin
      assert (!(u_regs.s_axil_awready && u_regs.awready_seen));
      assert (!(u_regs.commit_take && u_regs.awready_seen));
      assert (!(u_regs.write_take && u_regs.awready_seen));
    end
  end

endmodule
