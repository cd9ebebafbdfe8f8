module correlator_tb;

  localparam int TRIP = 2;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               gate_valid = 1'b0;
  logic [207:0]       token = '0;
  logic               sum_valid;
  logic [8:0]         sum_gate;
  logic               sum_last;
  logic [23:0]        sum_ph;
  logic [23:0]        sum_pv;
  logic signed [19:0] sum_r1i;
  logic signed [19:0] sum_r1q;
  logic signed [19:0] sum_rxi;
  logic signed [19:0] sum_rxq;
  logic [9:0]         sum_block_pulses;
  logic [15:0]        sum_radial;
  logic               sum_clear;
  logic [2:0]         sum_unfold_na;
  logic               sum_prf;

  rcp_correlator #(
    .TRIP(TRIP)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .gate_valid(gate_valid),
    .gate_index(token[72:64]),
    .gate_last(1'b0),
    .gate_ih(token[15:0]),
    .gate_qh(token[31:16]),
    .gate_iv(token[47:32]),
    .gate_qv(token[63:48]),
    .gate_lag0_first(token[73]),
    .gate_lag1(token[74]),
    .gate_lag1_first(token[75]),
    .gate_prev_write(token[76]),
    .gate_final(token[77]),
    .gate_block_pulses(10'(TRIP + 2)),
    .gate_radial(16'd0),
    .gate_clear(1'b0),
    .gate_unfold_na(3'd0),
    .gate_prf(1'b0),
    .sum_valid(sum_valid),
    .sum_gate(sum_gate),
    .sum_last(sum_last),
    .sum_ph(sum_ph),
    .sum_pv(sum_pv),
    .sum_r1i(sum_r1i),
    .sum_r1q(sum_r1q),
    .sum_rxi(sum_rxi),
    .sum_rxq(sum_rxq),
    .sum_block_pulses(sum_block_pulses),
    .sum_radial(sum_radial),
    .sum_clear(sum_clear),
    .sum_unfold_na(sum_unfold_na),
    .sum_prf(sum_prf)
  );

  always #4 clk = ~clk;

  logic [207:0] tokens [256];
  logic [207:0] expected [$];
  int           count;
  int           finals = 0;
  int           checked = 0;
  int           errors = 0;
  string        path;

  always @(negedge clk) begin
    if (rst_n && sum_valid) begin
      if (expected.size() == 0) begin
        $display("UNIT FAIL: sum_valid with no final gate in flight");
        errors++;
      end else begin
        logic [207:0] final_token;
        final_token = expected.pop_front();
        if (sum_gate !== final_token[72:64] || sum_ph !== final_token[103:80] || sum_pv !== final_token[127:104]
            || sum_r1i !== final_token[147:128] || sum_r1q !== final_token[167:148]
            || sum_rxi !== final_token[187:168] || sum_rxq !== final_token[207:188]) begin
          if (errors < 5) begin
            $display("UNIT FAIL: gate %0d sums %h %h %h %h %h %h, expected %h %h %h %h %h %h", sum_gate,
                     sum_ph, sum_pv, sum_r1i, sum_r1q, sum_rxi, sum_rxq,
                     final_token[103:80], final_token[127:104], final_token[147:128],
                     final_token[167:148], final_token[187:168], final_token[207:188]);
          end
          errors++;
        end
        checked++;
      end
    end
  end

  initial begin
    if (!$value$plusargs("tokens=%s", path)) begin
      $fatal(1, "UNIT FAIL: +tokens is needed");
    end
    $readmemh(path, tokens);
    count = 0;
    while (count < 256 && !$isunknown(tokens[count])) begin
      count++;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // one gate every 16 cycles, the shortest spacing
    for (int index = 0; index < count; index++) begin
      token = tokens[index];
      gate_valid = 1'b1;
      if (token[77]) begin
        expected.push_back(token);
        finals++;
      end
      @(negedge clk);
      gate_valid = 1'b0;
      token = ~token;
      repeat (15) @(negedge clk);
    end
    repeat (20) @(negedge clk);

    if (count == 0 || checked != finals) begin
      $display("UNIT FAIL: %0d of %0d final gates checked", checked, finals);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "UNIT FAIL: %0d errors", errors);
    end
    $display("UNIT PASS: %0d gates, %0d final sums", count, checked);
    $finish;
  end

endmodule
