module rcp_log2 #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0] value,
  output logic [15:0]      result
);

  localparam int EXP_BITS = $clog2(WIDTH);

  logic [EXP_BITS-1:0] exponent;
  logic [WIDTH-1:0]    normalized;
  logic [7:0]          fraction;
  logic [WIDTH+7:0]    padded;

  // leading one
  always_comb begin
    exponent = '0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (value[bit_index]) begin
        exponent = EXP_BITS'(bit_index);
      end
    end
  end

  // eight bits below the leading one, zero filled
  assign normalized = value << (EXP_BITS'(WIDTH - 1) - exponent);
  assign padded = {normalized, 8'd0};
  assign fraction = padded[WIDTH+6 -: 8];

  assign result = 16'({exponent, fraction});

endmodule
