module rcp_cordic_iter #(
  parameter int WIDTH = 20
) (
  input                            clk,
  input                            rst_n,
  input                            start,
  input        signed [WIDTH-1:0]  x_in,
  input        signed [WIDTH-1:0]  y_in,
  output logic                     done,
  output logic        [31:0]       angle
);

  // two guard bits cover the negation and the gain of about 2.33 on a corner vector
  localparam int INNER = WIDTH + 2;

  function automatic logic [31:0] arctan(input logic [3:0] index);
    case (index)
      4'd0: arctan = 32'd536870912;
      4'd1: arctan = 32'd316933406;
      4'd2: arctan = 32'd167458907;
      4'd3: arctan = 32'd85004756;
      4'd4: arctan = 32'd42667331;
      4'd5: arctan = 32'd21354465;
      4'd6: arctan = 32'd10679838;
      4'd7: arctan = 32'd5340245;
      4'd8: arctan = 32'd2670163;
      4'd9: arctan = 32'd1335087;
      4'd10: arctan = 32'd667544;
      4'd11: arctan = 32'd333772;
      4'd12: arctan = 32'd166886;
      4'd13: arctan = 32'd83443;
      4'd14: arctan = 32'd41722;
      4'd15: arctan = 32'd20861;
      default: arctan = 32'd0;
    endcase
  endfunction

  logic signed [INNER-1:0] x;
  logic signed [INNER-1:0] y;
  logic        [31:0]      z;
  logic        [3:0]       iteration;
  logic                    busy;

  // quadrant fold
  logic signed [INNER-1:0] x_wide;
  logic signed [INNER-1:0] y_wide;
  logic signed [INNER-1:0] x_start;
  logic signed [INNER-1:0] y_start;
  logic        [31:0]      z_start;

  assign x_wide = INNER'(x_in);
  assign y_wide = INNER'(y_in);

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

  // micro-rotation
  logic signed [INNER-1:0] x_shifted;
  logic signed [INNER-1:0] y_shifted;
  logic signed [INNER-1:0] x_next;
  logic signed [INNER-1:0] y_next;
  logic        [31:0]      z_next;

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  always_comb begin
    if (y >= 0) begin
      x_next = x + y_shifted;
      y_next = y - x_shifted;
      z_next = z + arctan(iteration);
    end else begin
      x_next = x - y_shifted;
      y_next = y + x_shifted;
      z_next = z - arctan(iteration);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
      z <= '0;
      iteration <= '0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        x <= x_start;
        y <= y_start;
        z <= z_start;
        iteration <= '0;
        busy <= 1'b1;
      end else if (busy) begin
        x <= x_next;
        y <= y_next;
        z <= z_next;
        iteration <= iteration + 4'd1;
        if (iteration == 4'd15) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  assign angle = z;

endmodule
