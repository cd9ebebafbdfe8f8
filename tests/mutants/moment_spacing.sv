// Bound into every rcp_unfolder of a top-level run, where it checks the assumption of the unfolder
// proofs that each trip's moments arrive at least 16 cycles apart (+spacing overrides the 16).
module moment_spacing #(
  parameter int TRIPS = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic [TRIPS-1:0] mom_valid
);

  localparam int NONE = 1 << 30;

  int spacing = 16;
  int since [TRIPS];
  int shortest = NONE;
  int arrivals = 0;

  initial begin
    void'($value$plusargs("spacing=%d", spacing));
  end

  always @(posedge clk or negedge rst_n) begin
    for (int trip = 0; trip < TRIPS; trip++) begin
      if (!rst_n) begin
        since[trip] <= NONE;
      end else if (mom_valid[trip]) begin
        if (since[trip] < spacing) begin
          $error("UNIT FAIL: moments of trip %0d %0d cycles apart", trip + 1, since[trip]);
        end
        shortest = since[trip] < shortest ? since[trip] : shortest;
        arrivals++;
        since[trip] <= 1;
      end else if (since[trip] < NONE) begin
        since[trip] <= since[trip] + 1;
      end
    end
  end

  final begin
    $display("MOMENT SPACING: %0d moments, shortest %0d cycles", arrivals, shortest);
  end

endmodule

bind rcp_unfolder moment_spacing #(
  .TRIPS(TRIPS)
) u_moment_spacing (
  .clk(clk),
  .rst_n(rst_n),
  .mom_valid(mom_valid)
);
