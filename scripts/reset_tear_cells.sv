`timescale 1ns/1ps

// tear control, set by the testbench
package reset_tear_pkg;

  // snapshot rises just before the reset is asserted, tearing is high from the assertion until just after the
  // first clock edge that follows it
  bit snapshot = 1'b0;
  bit tearing = 1'b0;
  int unsigned seed = 1;
  int unsigned changed_registers = 0;
  int unsigned torn_bits = 0;
  int unsigned torn_registers = 0;

  function automatic int unsigned name_key(string name);
    int unsigned key = 32'h811c9dc5;
    for (int i = 0; i < name.len(); i++) begin
      key = (key ^ int'(name[i])) * 32'h01000193;
    end
    return key;
  endfunction

  // one coin for each bit, from the seed, the register's name and the bit, so that the draw does not depend on
  // the order in which the simulator runs the registers
  function automatic bit coin(int unsigned key, int unsigned index);
    bit [63:0] mix;
    mix = {seed, key ^ (index * 32'h9e3779b9)};
    mix = (mix ^ (mix >> 30)) * 64'hbf58476d1ce4e5b9;
    mix = (mix ^ (mix >> 27)) * 64'h94d049bb133111eb;
    mix = mix ^ (mix >> 31);
    return mix[17];
  endfunction

endpackage

// Every flip-flop of the flattened design. At the edge that follows the assertion, each bit whose input the
// assertion changed takes its value from before the assertion or its value now.
module reset_tear_flop #(
  parameter int WIDTH = 1,
  parameter bit CLK_POLARITY = 1'b1,
  parameter bit LOAD = 1'b0,
  parameter bit LOAD_POLARITY = 1'b0
) (
  input  logic             clock,
  input  logic             load,
  input  logic [WIDTH-1:0] load_data,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] prior;
  logic             edge_clock;
  logic             loading;
  string            name;
  int unsigned      key;

  assign edge_clock = CLK_POLARITY ? clock : ~clock;
  assign loading = LOAD && (load === LOAD_POLARITY);

  initial begin
    name = $sformatf("%m");
    key = reset_tear_pkg::name_key(name);
  end

  always @(posedge reset_tear_pkg::snapshot) begin
    prior = d;
  end

  function automatic logic [WIDTH-1:0] torn(input logic [WIDTH-1:0] now);
    logic [WIDTH-1:0] value;
    value = now;
    for (int i = 0; i < WIDTH; i++) begin
      if (prior[i] !== now[i] && reset_tear_pkg::coin(key, i)) begin
        value[i] = prior[i];
        reset_tear_pkg::torn_bits++;
      end
    end
    reset_tear_pkg::changed_registers++;
    if (value !== now) begin
      reset_tear_pkg::torn_registers++;
      $display("TORN %s: %h in place of %h", name, value, now);
    end
    return value;
  endfunction

  always @(posedge edge_clock or posedge loading) begin
    if (loading) begin
      q <= load_data;
    end else if (reset_tear_pkg::tearing && prior !== d) begin
      q <= torn(d);
    end else begin
      q <= d;
    end
  end

endmodule

// Model of the kit's latch clock gate (sg13g2_slgcp_1): the latch is open while CLK is low and closes on its
// rising edge, where it takes either enable at the tear edge.
module reset_tear_clock_gate (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic        enabled;
  logic        prior;
  int unsigned key;

  initial key = reset_tear_pkg::name_key($sformatf("%m"));

  always @(posedge reset_tear_pkg::snapshot) begin
    prior = GATE | SCE;
  end

  always @(CLK or GATE or SCE) begin
    if (CLK !== 1'b1) begin
      enabled = GATE | SCE;
      GCLK = 1'b0;
    end
  end

  always @(posedge CLK) begin
    if (reset_tear_pkg::tearing && prior !== (GATE | SCE)) begin
      reset_tear_pkg::changed_registers++;
      if (reset_tear_pkg::coin(key, 0)) begin
        enabled = prior;
        reset_tear_pkg::torn_bits++;
        reset_tear_pkg::torn_registers++;
        $display("TORN %m: enable %b in place of %b", prior, GATE | SCE);
      end
    end
    GCLK = enabled;
  end

endmodule
