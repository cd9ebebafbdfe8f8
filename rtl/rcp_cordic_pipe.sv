module rcp_cordic_pipe #(
  parameter int WIDTH = 20
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_valid,
  input  logic signed [WIDTH-1:0] in_x,
  input  logic signed [WIDTH-1:0] in_y,
  output logic                    out_valid,
  output logic                    busy,
  output logic [31:0]             angle,
  output logic [WIDTH+1:0]        magnitude
);

  // two guard bits cover the negation and the gain of about 2.33 on a corner vector
  localparam int INNER = WIDTH + 2;
  localparam int STAGES = 8;

  function automatic logic [31:0] arctan(input int index);
    case (index)
      0: arctan = 32'd536870912;
      1: arctan = 32'd316933406;
      2: arctan = 32'd167458907;
      3: arctan = 32'd85004756;
      4: arctan = 32'd42667331;
      5: arctan = 32'd21354465;
      6: arctan = 32'd10679838;
      7: arctan = 32'd5340245;
      8: arctan = 32'd2670163;
      9: arctan = 32'd1335087;
      10: arctan = 32'd667544;
      11: arctan = 32'd333772;
      12: arctan = 32'd166886;
      13: arctan = 32'd83443;
      14: arctan = 32'd41722;
      15: arctan = 32'd20861;
      default: arctan = 32'd0;
    endcase
  endfunction

  logic signed [INNER-1:0] x [STAGES+1];
  logic signed [INNER-1:0] y [STAGES+1];
  logic        [31:0]      z [STAGES+1];
  logic        [STAGES:0]  valid;

  // quadrant fold
  logic signed [INNER-1:0] x_wide;
  logic signed [INNER-1:0] y_wide;
  logic signed [INNER-1:0] x_start;
  logic signed [INNER-1:0] y_start;
  logic        [31:0]      z_start;

  assign x_wide = INNER'(in_x);
  assign y_wide = INNER'(in_y);

  always_comb begin
    x_start = x_wide;
    y_start = y_wide;
    z_start = 32'h0000_0000;
    if (x_wide < 0 && y_wide >= 0) begin
      x_start = y_wide;
      y_start = -x_wide;
      z_start = 32'h4000_0000;
    end else if (x_wide < 0) begin
      x_start = -y_wide;
      y_start = x_wide;
      z_start = 32'hC000_0000;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid[0] <= 1'b0;
      x[0] <= '0;
      y[0] <= '0;
      z[0] <= '0;
    end else begin
      valid[0] <= in_valid;
      x[0] <= x_start;
      y[0] <= y_start;
      z[0] <= z_start;
    end
  end

  // two micro-rotations a stage
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int FIRST = 2 * stage;
    localparam int SECOND = 2 * stage + 1;

    logic signed [INNER-1:0] x_mid;
    logic signed [INNER-1:0] y_mid;
    logic        [31:0]      z_mid;
    logic signed [INNER-1:0] x_next;
    logic signed [INNER-1:0] y_next;
    logic        [31:0]      z_next;

    always_comb begin
      if (y[stage] >= 0) begin
        x_mid = x[stage] + (y[stage] >>> FIRST);
        y_mid = y[stage] - (x[stage] >>> FIRST);
        z_mid = z[stage] + arctan(FIRST);
      end else begin
        x_mid = x[stage] - (y[stage] >>> FIRST);
        y_mid = y[stage] + (x[stage] >>> FIRST);
        z_mid = z[stage] - arctan(FIRST);
      end

      if (y_mid >= 0) begin
        x_next = x_mid + (y_mid >>> SECOND);
        y_next = y_mid - (x_mid >>> SECOND);
        z_next = z_mid + arctan(SECOND);
      end else begin
        x_next = x_mid - (y_mid >>> SECOND);
        y_next = y_mid + (x_mid >>> SECOND);
        z_next = z_mid - arctan(SECOND);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid[stage+1] <= 1'b0;
        x[stage+1] <= '0;
        y[stage+1] <= '0;
        z[stage+1] <= '0;
      end else begin
        valid[stage+1] <= valid[stage];
        x[stage+1] <= x_next;
        y[stage+1] <= y_next;
        z[stage+1] <= z_next;
      end
    end
  end

  // the folded x never goes negative
  assign out_valid = valid[STAGES];
  assign busy = |valid;
  assign angle = z[STAGES];
  assign magnitude = x[STAGES];

endmodule
