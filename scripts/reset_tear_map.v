// flip-flops of the flattened design onto the tear model of scripts/reset_tear_cells.sv

module \$dff (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  reset_tear_flop #(
    .WIDTH(WIDTH),
    .CLK_POLARITY(CLK_POLARITY)
  ) _TECHMAP_REPLACE_ (
    .clock(CLK),
    .load(1'b0),
    .load_data({WIDTH{1'b0}}),
    .d(D),
    .q(Q)
  );
endmodule

module \$aldff (CLK, ALOAD, AD, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ALOAD_POLARITY = 1'b1;
  input CLK;
  input ALOAD;
  input [WIDTH-1:0] AD;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  reset_tear_flop #(
    .WIDTH(WIDTH),
    .CLK_POLARITY(CLK_POLARITY),
    .LOAD(1'b1),
    .LOAD_POLARITY(ALOAD_POLARITY)
  ) _TECHMAP_REPLACE_ (
    .clock(CLK),
    .load(ALOAD),
    .load_data(AD),
    .d(D),
    .q(Q)
  );
endmodule

module \$adff (CLK, ARST, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ARST_POLARITY = 1'b1;
  parameter ARST_VALUE = 0;
  input CLK;
  input ARST;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  reset_tear_flop #(
    .WIDTH(WIDTH),
    .CLK_POLARITY(CLK_POLARITY),
    .LOAD(1'b1),
    .LOAD_POLARITY(ARST_POLARITY)
  ) _TECHMAP_REPLACE_ (
    .clock(CLK),
    .load(ARST),
    .load_data(ARST_VALUE),
    .d(D),
    .q(Q)
  );
endmodule
