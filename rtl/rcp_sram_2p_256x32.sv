module rcp_sram_2p_256x32 (
  input  logic        clk,
  input  logic        write,
  input  logic [7:0]  write_addr,
  input  logic [31:0] wdata,
  input  logic        read,
  input  logic [7:0]  read_addr,
  output logic [31:0] rdata
);

  logic [31:0] write_port_dout;

  // port a writes, port b reads
  RM_IHPSG13_2P_256x32_c2_bm_bist u_mem (
    .A_CLK(clk),
    .A_MEN(write),
    .A_WEN(write),
    .A_REN(1'b0),
    .A_ADDR(write_addr),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(write_port_dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0),
    .B_CLK(clk),
    .B_MEN(read),
    .B_WEN(1'b0),
    .B_REN(read),
    .B_ADDR(read_addr),
    .B_DIN(32'd0),
    .B_DLY(1'b1),
    .B_DOUT(rdata),
    .B_BM(32'd0),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(8'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

endmodule
