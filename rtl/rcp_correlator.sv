module rcp_correlator #(
  parameter int TRIP = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               gate_valid,
  input  logic [8:0]         gate_index,
  input  logic               gate_last,
  input  logic signed [15:0] gate_ih,
  input  logic signed [15:0] gate_qh,
  input  logic signed [15:0] gate_iv,
  input  logic signed [15:0] gate_qv,
  input  logic               gate_lag0_first,
  input  logic               gate_lag1,
  input  logic               gate_lag1_first,
  input  logic               gate_prev_write,
  input  logic               gate_final,
  input  logic [9:0]         gate_block_pulses,
  input  logic [15:0]        gate_radial,
  input  logic               gate_clear,
  input  logic [2:0]         gate_unfold_na,
  input  logic               gate_prf,

  output logic               sum_valid,
  output logic [8:0]         sum_gate,
  output logic               sum_last,
  output logic [23:0]        sum_ph,
  output logic [23:0]        sum_pv,
  output logic signed [19:0] sum_r1i,
  output logic signed [19:0] sum_r1q,
  output logic signed [19:0] sum_rxi,
  output logic signed [19:0] sum_rxq,
  output logic [9:0]         sum_block_pulses,
  output logic [15:0]        sum_radial,
  output logic               sum_clear,
  output logic [2:0]         sum_unfold_na,
  output logic               sum_prf
);

  // read-modify-write sequence
  // one gate takes steps 1 to 8: read, four multiplier passes, accumulate and
  // write back. gates come at least 16 cycles apart, so the write of step 8
  // always ends before the read of the next gate.
  logic [8:1] step;
  logic       gated_clk;

  rcp_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_valid | (|step)),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  // token rules
  always_ff @(posedge clk) begin
    if (rst_n && gate_valid) begin
      assert (step == '0);
      assert (gate_block_pulses > 10'(TRIP));
    end
  end

  // gate token
  logic [8:0]         token_index;
  logic               token_last;
  logic signed [15:0] token_ih;
  logic signed [15:0] token_qh;
  logic signed [15:0] token_iv;
  logic signed [15:0] token_qv;
  logic               token_lag0_first;
  logic               token_lag1;
  logic               token_lag1_first;
  logic               token_prev_write;
  logic               token_final;
  logic [9:0]         token_block_pulses;
  logic [15:0]        token_radial;
  logic               token_clear;
  logic [2:0]         token_unfold_na;
  logic               token_prf;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      token_index <= '0;
      token_last <= 1'b0;
      token_ih <= '0;
      token_qh <= '0;
      token_iv <= '0;
      token_qv <= '0;
      token_lag0_first <= 1'b0;
      token_lag1 <= 1'b0;
      token_lag1_first <= 1'b0;
      token_prev_write <= 1'b0;
      token_final <= 1'b0;
      token_block_pulses <= '0;
      token_radial <= '0;
      token_clear <= 1'b0;
      token_unfold_na <= '0;
      token_prf <= 1'b0;
    end else begin
      step <= {step[7:1], gate_valid};
      if (gate_valid) begin
        token_index <= gate_index;
        token_last <= gate_last;
        token_ih <= gate_ih;
        token_qh <= gate_qh;
        token_iv <= gate_iv;
        token_qv <= gate_qv;
        token_lag0_first <= gate_lag0_first;
        token_lag1 <= gate_lag1;
        token_lag1_first <= gate_lag1_first;
        token_prev_write <= gate_prev_write;
        token_final <= gate_final;
        token_block_pulses <= gate_block_pulses;
        token_radial <= gate_radial;
        token_clear <= gate_clear;
        token_unfold_na <= gate_unfold_na;
        token_prf <= gate_prf;
      end
    end
  end

  // stores
  logic [63:0] prev_rdata;
  logic [63:0] acc_a_rdata;
  logic [63:0] acc_b_rdata;
  logic [63:0] prev_wdata;
  logic [63:0] acc_a_wdata;
  logic [63:0] acc_b_wdata;
  logic [63:0] acc_a_wmask;
  logic        prev_enable;
  logic        acc_enable;

  assign prev_enable = step[1] | (step[8] & token_prev_write);
  assign acc_enable = step[1] | (step[8] & ~token_final);

  rcp_sram_1p_512x64 u_prev (
    .clk(clk),
    .enable(prev_enable),
    .write(step[8]),
    .addr(token_index),
    .wdata(prev_wdata),
    .wmask({64{1'b1}}),
    .rdata(prev_rdata)
  );

  rcp_sram_1p_512x64 u_acc_a (
    .clk(clk),
    .enable(acc_enable),
    .write(step[8]),
    .addr(token_index),
    .wdata(acc_a_wdata),
    .wmask(acc_a_wmask),
    .rdata(acc_a_rdata)
  );

  rcp_sram_1p_512x64 u_acc_b (
    .clk(clk),
    .enable(acc_enable),
    .write(step[8]),
    .addr(token_index),
    .wdata(acc_b_wdata),
    .wmask({64{1'b1}}),
    .rdata(acc_b_rdata)
  );

  // read capture
  // read data goes into these registers with no logic in front. they load on
  // every enabled edge and keep the read of step 1 until the write of step 8.
  logic [63:0] prev_word;
  logic [63:0] acc_a_word;
  logic [63:0] acc_b_word;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_word <= '0;
      acc_a_word <= '0;
      acc_b_word <= '0;
    end else begin
      prev_word <= prev_rdata;
      acc_a_word <= acc_a_rdata;
      acc_b_word <= acc_b_rdata;
    end
  end

  logic signed [15:0] prev_ih;
  logic signed [15:0] prev_qh;
  logic signed [15:0] prev_iv;
  logic signed [15:0] prev_qv;

  assign prev_ih = prev_word[15:0];
  assign prev_qh = prev_word[31:16];
  assign prev_iv = prev_word[47:32];
  assign prev_qv = prev_word[63:48];

  // shared multipliers
  // operands of step 1 powers, 2 cross products, 3 lag-1 I, 4 lag-1 Q
  logic signed [15:0] mul_a [4];
  logic signed [15:0] mul_b [4];
  logic signed [15:0] operand_a [4];
  logic signed [15:0] operand_b [4];
  logic signed [31:0] product [4];

  always_comb begin
    if (step[1]) begin
      mul_a = '{token_ih, token_qh, token_iv, token_qv};
      mul_b = '{token_ih, token_qh, token_iv, token_qv};
    end else if (step[2]) begin
      mul_a = '{token_ih, token_qh, token_qh, token_ih};
      mul_b = '{token_iv, token_qv, token_iv, token_qv};
    end else if (step[3]) begin
      mul_a = '{token_ih, token_qh, token_iv, token_qv};
      mul_b = '{prev_ih, prev_qh, prev_iv, prev_qv};
    end else begin
      mul_a = '{token_qh, token_ih, token_qv, token_iv};
      mul_b = '{prev_ih, prev_qh, prev_iv, prev_qv};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 4; index++) begin
        operand_a[index] <= '0;
        operand_b[index] <= '0;
        product[index] <= '0;
      end
    end else begin
      for (int index = 0; index < 4; index++) begin
        operand_a[index] <= mul_a[index];
        operand_b[index] <= mul_b[index];
        product[index] <= operand_a[index] * operand_b[index];
      end
    end
  end

  // product sums
  // pairs of products are added, or subtracted where a cross term takes the
  // minus sign, and the two pair sums make the lag-1 sums.
  logic               subtract_low;
  logic               subtract_high;
  logic signed [32:0] pair_low;
  logic signed [32:0] pair_high;
  logic signed [33:0] quad;

  assign subtract_low = step[6];
  assign subtract_high = step[4] | step[6];

  assign pair_low = subtract_low ? 33'(product[0]) - 33'(product[1]) : 33'(product[0]) + 33'(product[1]);
  assign pair_high = subtract_high ? 33'(product[2]) - 33'(product[3]) : 33'(product[2]) + 33'(product[3]);
  assign quad = 34'(pair_low) + 34'(pair_high);

  logic [21:0]        new_ph;
  logic [21:0]        new_pv;
  logic signed [19:0] new_rxi;
  logic signed [19:0] new_rxq;
  logic signed [19:0] new_r1i;
  logic signed [19:0] new_r1q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      new_ph <= '0;
      new_pv <= '0;
      new_rxi <= '0;
      new_rxq <= '0;
      new_r1i <= '0;
      new_r1q <= '0;
    end else begin
      if (step[3]) begin
        new_ph <= pair_low[31:10];
        new_pv <= pair_high[31:10];
      end
      if (step[4]) begin
        new_rxi <= pair_low[32:13];
        new_rxq <= pair_high[32:13];
      end
      if (step[5]) begin
        new_r1i <= quad[33:14];
      end
      if (step[6]) begin
        new_r1q <= quad[33:14];
      end
    end
  end

  // saturating accumulation
  function automatic logic [23:0] add_power(input logic [23:0] stored, input logic [21:0] value);
    logic [24:0] total;
    total = {1'b0, stored} + 25'(value);
    add_power = total[24] ? 24'hFF_FFFF : total[23:0];
  endfunction

  function automatic logic [19:0] add_correlation(input logic [19:0] stored, input logic [19:0] value);
    logic [20:0] total;
    total = {stored[19], stored} + {value[19], value};
    if (total[20] != total[19]) begin
      add_correlation = total[20] ? 20'h8_0000 : 20'h7_FFFF;
    end else begin
      add_correlation = total[19:0];
    end
  endfunction

  logic [23:0]        acc_ph;
  logic [23:0]        acc_pv;
  logic signed [19:0] acc_rxi;
  logic signed [19:0] acc_rxq;
  logic signed [19:0] acc_r1i;
  logic signed [19:0] acc_r1q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_ph <= '0;
      acc_pv <= '0;
      acc_rxi <= '0;
      acc_rxq <= '0;
      acc_r1i <= '0;
      acc_r1q <= '0;
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= step[7] & token_final;
      if (step[7]) begin
        if (token_lag0_first) begin
          acc_ph <= 24'(new_ph);
          acc_pv <= 24'(new_pv);
          acc_rxi <= new_rxi;
          acc_rxq <= new_rxq;
        end else begin
          acc_ph <= add_power(acc_a_word[23:0], new_ph);
          acc_pv <= add_power(acc_b_word[23:0], new_pv);
          acc_rxi <= add_correlation(acc_b_word[43:24], new_rxi);
          acc_rxq <= add_correlation(acc_b_word[63:44], new_rxq);
        end
        if (token_lag1_first) begin
          acc_r1i <= new_r1i;
          acc_r1q <= new_r1q;
        end else begin
          acc_r1i <= add_correlation(acc_a_word[43:24], new_r1i);
          acc_r1q <= add_correlation(acc_a_word[63:44], new_r1q);
        end
      end
    end
  end

  // write back, lag-1 fields only with a lag-1 role
  assign prev_wdata = {token_qv, token_iv, token_qh, token_ih};
  assign acc_a_wdata = {acc_r1q, acc_r1i, acc_ph};
  assign acc_b_wdata = {acc_rxq, acc_rxi, acc_pv};
  assign acc_a_wmask = {{40{token_lag1}}, {24{1'b1}}};

  // sums out
  assign sum_gate = token_index;
  assign sum_last = token_last;
  assign sum_ph = acc_ph;
  assign sum_pv = acc_pv;
  assign sum_r1i = acc_r1i;
  assign sum_r1q = acc_r1q;
  assign sum_rxi = acc_rxi;
  assign sum_rxq = acc_rxq;
  assign sum_block_pulses = token_block_pulses;
  assign sum_radial = token_radial;
  assign sum_clear = token_clear;
  assign sum_unfold_na = token_unfold_na;
  assign sum_prf = token_prf;

endmodule
