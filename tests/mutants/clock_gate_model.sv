// The wrapper's cell model is built from a UDP latch, which the proof front end does not read.
// This is the same function: a latch open while clk is low, and an AND.
module rcp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic open;

  always_latch begin
    if (!clk) begin
      open <= enable | scan_en;
    end
  end

  assign gated_clk = clk & open;

endmodule
