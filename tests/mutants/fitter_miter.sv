module fitter_miter #(
  parameter bit FACTS = 1'b0,
  parameter bit SHARED = 1'b0
) (
  input logic        clk,
  input logic        rst_async_n,
  input logic        rst_sync_n,
  input logic        in_valid,
  input logic [27:0] in_burst,
  input logic        trig_accept,
  input logic        trig_prf,
  input logic [1:0]  trig_tag,
  input logic [31:0] cfg_fit_if,
  input logic        trig_release
);

  logic        original_fit_idle;
  logic        original_block_load;
  logic        original_staged_valid;
  logic [1:0]  original_staged_tag;
  logic [31:0] original_staged_theta;
  logic [31:0] original_staged_freq;
  logic [23:0] original_afc_word;
  logic        original_afc_update;
  logic [15:0] original_release_latency_max;
  logic        mutant_fit_idle;
  logic        mutant_block_load;
  logic        mutant_staged_valid;
  logic [1:0]  mutant_staged_tag;
  logic [31:0] mutant_staged_theta;
  logic [31:0] mutant_staged_freq;
  logic [23:0] mutant_afc_word;
  logic        mutant_afc_update;
  logic [15:0] mutant_release_latency_max;

  // scan_en is held low: scan shift loads every flip-flop from its chain, not from this logic
  rcp_burst_fitter u_original (
    .clk(clk),
    .scan_en(1'b0),
    .rst_async_n(rst_async_n),
    .rst_sync_n(rst_sync_n),
    .in_valid(in_valid),
    .in_burst(in_burst),
    .trig_accept(trig_accept),
    .trig_prf(trig_prf),
    .trig_tag(trig_tag),
    .cfg_fit_if(cfg_fit_if),
    .trig_release(trig_release),
    .fit_idle(original_fit_idle),
    .block_load(original_block_load),
    .staged_valid(original_staged_valid),
    .staged_tag(original_staged_tag),
    .staged_theta(original_staged_theta),
    .staged_freq(original_staged_freq),
    .afc_word(original_afc_word),
    .afc_update(original_afc_update),
    .release_latency_max(original_release_latency_max)
  );

  rcp_burst_fitter_mutant u_mutant (
    .clk(clk),
    .scan_en(1'b0),
    .rst_async_n(rst_async_n),
    .rst_sync_n(rst_sync_n),
    .in_valid(in_valid),
    .in_burst(in_burst),
    .trig_accept(trig_accept),
    .trig_prf(trig_prf),
    .trig_tag(trig_tag),
    .cfg_fit_if(cfg_fit_if),
    .trig_release(trig_release),
    .fit_idle(mutant_fit_idle),
    .block_load(mutant_block_load),
    .staged_valid(mutant_staged_valid),
    .staged_tag(mutant_staged_tag),
    .staged_theta(mutant_staged_theta),
    .staged_freq(mutant_staged_freq),
    .afc_word(mutant_afc_word),
    .afc_update(mutant_afc_update),
    .release_latency_max(mutant_release_latency_max)
  );

  // start in reset
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_async_n && !rst_sync_n);
    end
  end

  // facts of the original: both vectorings start at age 39, run 16 iterations and finish
  // together at age 56, and nothing restarts them before the fit ends at age 69, so from age 57
  // on delta_63_q already holds what the angle gives
  logic        fitting;
  logic [15:0] age;
  logic        vectoring;
  logic        finished;
  logic [6:0]  facts;

  assign fitting = u_original.fitting;
  assign age = u_original.age;
  assign vectoring = fitting && age >= 16'd40 && age <= 16'd55;
  assign finished = fitting && age == 16'd56;

  assign facts[0] = 32'(u_original.fit_idle) + 32'(u_original.capturing) + 32'(fitting)
                  + 32'(u_original.staged_valid) == 1;
  assign facts[1] = !fitting || (age >= 16'd1 && age <= 16'd69);
  assign facts[2] = u_original.u_cordic_corr.busy == vectoring && u_original.u_cordic_sum.busy == vectoring;
  assign facts[3] = !vectoring || u_original.u_cordic_corr.iteration == 4'(age - 16'd40);
  assign facts[4] = !vectoring || u_original.u_cordic_sum.iteration == 4'(age - 16'd40);
  assign facts[5] = u_original.u_cordic_corr.done == finished && u_original.u_cordic_sum.done == finished;
  assign facts[6] = !(fitting && age >= 16'd57) || u_original.delta_63_q == 32'(u_original.delta_63 >> 1);

  // every flip-flop of the two copies that does not depend on delta_63_q
  logic [63:0] shared;

  for (genvar word = 0; word < 32; word++) begin : g_burst
    assign shared[word] = u_original.burst[word] == u_mutant.burst[word];
  end

  assign shared[32] = u_original.fit_idle == u_mutant.fit_idle && u_original.capturing == u_mutant.capturing
                   && u_original.fitting == u_mutant.fitting && u_original.staged_valid == u_mutant.staged_valid;
  assign shared[33] = u_original.word_count == u_mutant.word_count && u_original.age == u_mutant.age;
  assign shared[34] = u_original.fit_if == u_mutant.fit_if && u_original.if_loaded == u_mutant.if_loaded
                   && u_original.last_prf == u_mutant.last_prf && u_original.staged_tag == u_mutant.staged_tag;
  assign shared[35] = u_original.phase_even == u_mutant.phase_even && u_original.phase_odd == u_mutant.phase_odd;
  assign shared[36] = u_original.sample_even == u_mutant.sample_even && u_original.sample_odd == u_mutant.sample_odd;
  assign shared[37] = u_original.sine_even_q == u_mutant.sine_even_q
                   && u_original.cosine_even_q == u_mutant.cosine_even_q;
  assign shared[38] = u_original.sine_odd_q == u_mutant.sine_odd_q && u_original.cosine_odd_q == u_mutant.cosine_odd_q;
  assign shared[39] = u_original.product_i_even == u_mutant.product_i_even;
  assign shared[40] = u_original.product_q_even == u_mutant.product_q_even;
  assign shared[41] = u_original.product_i_odd == u_mutant.product_i_odd;
  assign shared[42] = u_original.product_q_odd == u_mutant.product_q_odd;
  assign shared[43] = u_original.half_i == u_mutant.half_i && u_original.half_q == u_mutant.half_q;
  assign shared[44] = u_original.half_i_prev == u_mutant.half_i_prev && u_original.half_q_prev == u_mutant.half_q_prev;
  assign shared[45] = u_original.down_i == u_mutant.down_i && u_original.down_q == u_mutant.down_q;
  assign shared[46] = u_original.down_i_prev == u_mutant.down_i_prev && u_original.down_q_prev == u_mutant.down_q_prev;
  assign shared[47] = u_original.sum_i == u_mutant.sum_i && u_original.sum_q == u_mutant.sum_q;
  assign shared[48] = u_original.lag_product_a == u_mutant.lag_product_a;
  assign shared[49] = u_original.lag_product_b == u_mutant.lag_product_b;
  assign shared[50] = u_original.corr_i == u_mutant.corr_i && u_original.corr_q == u_mutant.corr_q;
  assign shared[51] = u_original.u_cordic_corr.x == u_mutant.u_cordic_corr.x
                   && u_original.u_cordic_corr.y == u_mutant.u_cordic_corr.y;
  assign shared[52] = u_original.u_cordic_corr.z == u_mutant.u_cordic_corr.z
                   && u_original.u_cordic_corr.iteration == u_mutant.u_cordic_corr.iteration
                   && u_original.u_cordic_corr.busy == u_mutant.u_cordic_corr.busy
                   && u_original.u_cordic_corr.done == u_mutant.u_cordic_corr.done;
  assign shared[53] = u_original.u_cordic_sum.x == u_mutant.u_cordic_sum.x
                   && u_original.u_cordic_sum.y == u_mutant.u_cordic_sum.y;
  assign shared[54] = u_original.u_cordic_sum.z == u_mutant.u_cordic_sum.z
                   && u_original.u_cordic_sum.iteration == u_mutant.u_cordic_sum.iteration
                   && u_original.u_cordic_sum.busy == u_mutant.u_cordic_sum.busy
                   && u_original.u_cordic_sum.done == u_mutant.u_cordic_sum.done;
  assign shared[55] = u_original.freq_word == u_mutant.freq_word && u_original.afc_next == u_mutant.afc_next;
  assign shared[56] = u_original.staged_freq == u_mutant.staged_freq;
  assign shared[57] = u_original.afc_word == u_mutant.afc_word && u_original.afc_update == u_mutant.afc_update;
  assign shared[58] = first || u_original.release_latency_max == u_mutant.release_latency_max;
  assign shared[59] = original_fit_idle == mutant_fit_idle && original_block_load == mutant_block_load;
  assign shared[60] = original_staged_valid == mutant_staged_valid && original_staged_tag == mutant_staged_tag;
  assign shared[61] = original_staged_freq == mutant_staged_freq && original_afc_word == mutant_afc_word;
  assign shared[62] = original_afc_update == mutant_afc_update
                   && (first || original_release_latency_max == mutant_release_latency_max);
  assign shared[63] = u_original.latency_live == u_mutant.latency_live
                   && u_original.latency_seen == u_mutant.latency_seen
                   && (first || u_original.latency_valid == u_mutant.latency_valid)
                   && u_original.latency_held == u_mutant.latency_held;

  // FACTS proves the facts on the original alone, and SHARED the shared flip-flops, which the
  // copies compute alike. The miter run assumes both and proves the rest.
  always_comb begin
    if (FACTS) begin
      for (int fact = 0; fact < 7; fact++) begin
        assert (facts[fact]);
      end
    end else if (SHARED) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        assert (shared[bit_index]);
      end
    end else begin
      assume (&facts);
      assume (&shared);
      assert (u_original.delta_63_q == u_mutant.delta_63_q);
      assert (u_original.theta_word == u_mutant.theta_word);
      assert (u_original.staged_theta == u_mutant.staged_theta);
      assert (original_staged_theta == mutant_staged_theta);
    end
  end

endmodule
