// The velocity store is left out of the proof. Its read data is left undriven, so it is free in every
// cycle, and the miter makes it the same in both copies.
module rcp_sram_1p_512x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

endmodule
