module cordic_pipe_miter #(
  parameter bit FACTS = 1'b0,
  parameter bit ROUNDED = 1'b0
) (
  input logic               clk,
  input logic               rst_n,
  input logic               in_valid,
  input logic signed [19:0] in_x,
  input logic signed [19:0] in_y
);

  logic        original_valid;
  logic        original_busy;
  logic [31:0] original_angle;
  logic [21:0] original_magnitude;
  logic        mutant_valid;
  logic        mutant_busy;
  logic [31:0] mutant_angle;
  logic [21:0] mutant_magnitude;

  rcp_cordic_pipe #(
    .WIDTH(20)
  ) u_original (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_x(in_x),
    .in_y(in_y),
    .out_valid(original_valid),
    .busy(original_busy),
    .angle(original_angle),
    .magnitude(original_magnitude)
  );

  rcp_cordic_pipe_mutant #(
    .WIDTH(20)
  ) u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_x(in_x),
    .in_y(in_y),
    .out_valid(mutant_valid),
    .busy(mutant_busy),
    .angle(mutant_angle),
    .magnitude(mutant_magnitude)
  );

  // the moment estimator reads the angle only rounded to 16 bits, and only with out_valid
  logic [15:0] original_rounded;
  logic [15:0] mutant_rounded;

  assign original_rounded = original_angle[31:16] + 16'(original_angle[15]);
  assign mutant_rounded = mutant_angle[31:16] + 16'(mutant_angle[15]);

  // start in reset
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // facts of the original: a valid angle has the parity of its stage's
  // arctan sum, a valid output angle never ends in 0x8000, which would sit
  // on a rounding edge, and a positive y of stage 5 stays below 4096. FACTS
  // proves them alone; the miter runs then assume them.
  localparam logic [8:0] PARITY = 9'b010001100;

  logic [8:0] parity_holds;
  logic       bound_holds;
  logic       edge_holds;

  for (genvar stage = 0; stage <= 8; stage++) begin : g_parity
    assign parity_holds[stage] = !u_original.valid[stage] || u_original.z[stage][0] == PARITY[stage];
  end

  assign bound_holds = !(u_original.y[5] >= 0 && u_original.y[5][12]);
  assign edge_holds = !u_original.valid[8] || u_original.z[8][15:0] != 16'h8000;

  always_comb begin
    if (FACTS) begin
      assert (&parity_holds);
      assert (bound_holds);
      assert (edge_holds);
    end else begin
      assume (&parity_holds);
      assume (bound_holds);
      assume (edge_holds);
    end
  end

  // the x and y paths match in every stage, and so do the angles of the
  // stages before the last
  localparam int SAME_ANGLES = ROUNDED ? 8 : 9;

  for (genvar stage = 0; stage <= 8; stage++) begin : g_match
    always_comb begin
      if (!FACTS) begin
        assert (u_original.valid[stage] == u_mutant.valid[stage]);
        assert (u_original.x[stage] == u_mutant.x[stage]);
        assert (u_original.y[stage] == u_mutant.y[stage]);
        if (stage < SAME_ANGLES) begin
          assert (u_original.z[stage] == u_mutant.z[stage]);
        end
      end
    end
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
    if (!FACTS) begin
      assert (original_valid == mutant_valid);
      assert (original_busy == mutant_busy);
      assert (original_magnitude == mutant_magnitude);
      if (!ROUNDED) begin
        assert (original_angle == mutant_angle);
      end else if (original_valid) begin
        assert (original_rounded == mutant_rounded);
      end
    end
  end

endmodule
