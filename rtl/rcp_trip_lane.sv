module rcp_trip_lane #(
  parameter int TRIP = 1
) (
  input  logic                clk,
  input  logic                rst_async_n,

  input  logic                lane_advance,
  input  logic [55:0]         head_word,
  input  logic                head_trig,
  input  logic [31:0]         nco_freq,
  input  logic [31:0]         load_phase,
  output logic [31:0]         phase_out,

  input  logic [8:0]          gate_len,
  input  logic [9:0]          gate_count,
  input  logic [4:0]          gate_shift,
  input  logic [31:0]         range_delay,
  input  logic                pulse_processed,
  input  logic [10:0]         pulse_index,
  input  logic [9:0]          block_pulses,
  input  logic [15:0]         pulse_radial,
  input  logic                pulse_clear,
  input  logic [2:0]          unfold_na,
  input  logic                pulse_prf,

  output logic                gate_valid,
  output logic [8:0]          gate_index,
  output logic                gate_last,
  output logic signed [15:0]  gate_ih,
  output logic signed [15:0]  gate_qh,
  output logic signed [15:0]  gate_iv,
  output logic signed [15:0]  gate_qv,
  output logic                gate_lag0_first,
  output logic                gate_lag1,
  output logic                gate_lag1_first,
  output logic                gate_prev_write,
  output logic                gate_final,
  output logic [9:0]          gate_block_pulses,
  output logic [15:0]         gate_radial,
  output logic                gate_clear,
  output logic [2:0]          gate_unfold_na,
  output logic                gate_prf,

  output logic                short_pulse_event
);

  localparam logic [10:0] TRIP_NUMBER = 11'(TRIP);

  // pulse window and meta, carried with the trigger word
  typedef struct packed {
    logic        lag0;
    logic        lag0_first;
    logic        lag1;
    logic        lag1_first;
    logic        prev_write;
    logic        final_pulse;
    logic        processed;
    logic [9:0]  block_pulses;
    logic [15:0] radial;
    logic        clear;
    logic [2:0]  unfold_na;
    logic        prf;
    logic [8:0]  gate_len;
    logic [9:0]  gate_count;
    logic [4:0]  gate_shift;
    logic [15:0] delay;
  } pulse_t;

  // nco
  logic [31:0] phase_acc;
  logic [31:0] phase0;
  logic [31:0] phase1;
  logic [9:0]  nco_phase0;
  logic [9:0]  nco_phase1;
  logic [55:0] nco_word;
  logic        nco_trig;

  assign phase0 = head_trig ? load_phase : phase_acc;
  assign phase1 = phase0 + nco_freq;
  assign phase_out = phase_acc;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      phase_acc <= '0;
      nco_phase0 <= '0;
      nco_phase1 <= '0;
      nco_word <= '0;
      nco_trig <= 1'b0;
    end else if (lane_advance) begin
      phase_acc <= phase0 + {nco_freq[30:0], 1'b0};
      nco_phase0 <= phase0[31:22];
      nco_phase1 <= phase1[31:22];
      nco_word <= head_word;
      nco_trig <= head_trig;
    end
  end

  // sine and cosine
  logic signed [15:0] sine0;
  logic signed [15:0] cosine0;
  logic signed [15:0] sine1;
  logic signed [15:0] cosine1;

  rcp_sincos u_sincos0 (
    .phase(nco_phase0),
    .sine(sine0),
    .cosine(cosine0)
  );

  rcp_sincos u_sincos1 (
    .phase(nco_phase1),
    .sine(sine1),
    .cosine(cosine1)
  );

  pulse_t             pulse_new;
  pulse_t             mix_pulse;
  logic [55:0]        mix_word;
  logic               mix_trig;
  logic signed [15:0] mix_sine0;
  logic signed [15:0] mix_cosine0;
  logic signed [15:0] mix_sine1;
  logic signed [15:0] mix_cosine1;

  always_comb begin
    pulse_new.lag0 = pulse_processed & (pulse_index >= TRIP_NUMBER);
    pulse_new.lag0_first = pulse_index == TRIP_NUMBER;
    pulse_new.lag1 = pulse_index >= TRIP_NUMBER + 11'd1;
    pulse_new.lag1_first = pulse_index == TRIP_NUMBER + 11'd1;
    pulse_new.prev_write = (pulse_index >= TRIP_NUMBER) & (pulse_index < {1'b0, block_pulses});
    pulse_new.final_pulse = pulse_index == {1'b0, block_pulses};
    pulse_new.processed = pulse_processed;
    pulse_new.block_pulses = block_pulses;
    pulse_new.radial = pulse_radial;
    pulse_new.clear = pulse_clear;
    pulse_new.unfold_na = unfold_na;
    pulse_new.prf = pulse_prf;
    pulse_new.gate_len = gate_len;
    pulse_new.gate_count = gate_count;
    pulse_new.gate_shift = gate_shift;
    pulse_new.delay = pulse_prf ? range_delay[31:16] : range_delay[15:0];
  end

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      mix_word <= '0;
      mix_trig <= 1'b0;
      mix_sine0 <= '0;
      mix_cosine0 <= '0;
      mix_sine1 <= '0;
      mix_cosine1 <= '0;
      mix_pulse <= '0;
    end else if (lane_advance) begin
      mix_word <= nco_word;
      mix_trig <= nco_trig;
      mix_sine0 <= sine0;
      mix_cosine0 <= cosine0;
      mix_sine1 <= sine1;
      mix_cosine1 <= cosine1;
      if (nco_trig) begin
        mix_pulse <= pulse_new;
      end
    end
  end

  // mixer products
  logic signed [13:0] sample_h0;
  logic signed [13:0] sample_h1;
  logic signed [13:0] sample_v0;
  logic signed [13:0] sample_v1;

  assign sample_h0 = mix_word[13:0];
  assign sample_h1 = mix_word[27:14];
  assign sample_v0 = mix_word[41:28];
  assign sample_v1 = mix_word[55:42];

  pulse_t             product_pulse;
  logic               product_trig;
  logic signed [29:0] product_ih0;
  logic signed [29:0] product_ih1;
  logic signed [29:0] product_qh0;
  logic signed [29:0] product_qh1;
  logic signed [29:0] product_iv0;
  logic signed [29:0] product_iv1;
  logic signed [29:0] product_qv0;
  logic signed [29:0] product_qv1;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      product_trig <= 1'b0;
      product_pulse <= '0;
      product_ih0 <= '0;
      product_ih1 <= '0;
      product_qh0 <= '0;
      product_qh1 <= '0;
      product_iv0 <= '0;
      product_iv1 <= '0;
      product_qv0 <= '0;
      product_qv1 <= '0;
    end else if (lane_advance) begin
      product_trig <= mix_trig;
      if (mix_trig) begin
        product_pulse <= mix_pulse;
      end
      product_ih0 <= sample_h0 * mix_cosine0;
      product_ih1 <= sample_h1 * mix_cosine1;
      product_qh0 <= sample_h0 * mix_sine0;
      product_qh1 <= sample_h1 * mix_sine1;
      product_iv0 <= sample_v0 * mix_cosine0;
      product_iv1 <= sample_v1 * mix_cosine1;
      product_qv0 <= sample_v0 * mix_sine0;
      product_qv1 <= sample_v1 * mix_sine1;
    end
  end

  // gate window
  pulse_t      pulse;
  logic        window_active;
  logic [15:0] delay_left;
  logic [8:0]  word_number;
  logic [9:0]  gate_number;

  pulse_t      entry_pulse;
  logic        entry_active;
  logic [15:0] entry_delay;
  logic [8:0]  entry_word;
  logic [9:0]  entry_gate;
  logic        in_gate;
  logic        gate_end;
  logic        window_end;

  assign entry_pulse = product_trig ? product_pulse : pulse;
  assign entry_active = product_trig ? (product_pulse.gate_count != 10'd0) : window_active;
  assign entry_delay = product_trig ? product_pulse.delay : delay_left;
  assign entry_word = product_trig ? 9'd0 : word_number;
  assign entry_gate = product_trig ? 10'd0 : gate_number;

  assign in_gate = entry_active & (entry_delay == 16'd0);
  assign gate_end = in_gate & (entry_word == entry_pulse.gate_len - 9'd1);
  assign window_end = gate_end & (entry_gate == entry_pulse.gate_count - 10'd1);

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      pulse <= '0;
      window_active <= 1'b0;
      delay_left <= '0;
      word_number <= '0;
      gate_number <= '0;
      short_pulse_event <= 1'b0;
    end else begin
      short_pulse_event <= lane_advance & product_trig & window_active & pulse.processed;
      if (lane_advance) begin
        pulse <= entry_pulse;
        window_active <= entry_active & ~window_end;
        if (entry_active & (entry_delay != 16'd0)) begin
          delay_left <= entry_delay - 16'd1;
        end else begin
          delay_left <= entry_delay;
        end
        if (gate_end) begin
          word_number <= '0;
          gate_number <= entry_gate + 10'd1;
        end else if (in_gate) begin
          word_number <= entry_word + 9'd1;
          gate_number <= entry_gate;
        end else begin
          word_number <= entry_word;
          gate_number <= entry_gate;
        end
      end
    end
  end

  // gate integrators
  // the sine products are subtracted, which gives q = -s * sin
  logic signed [39:0] sum_ih;
  logic signed [39:0] sum_qh;
  logic signed [39:0] sum_iv;
  logic signed [39:0] sum_qv;
  logic signed [39:0] base_ih;
  logic signed [39:0] base_qh;
  logic signed [39:0] base_iv;
  logic signed [39:0] base_qv;
  logic signed [30:0] word_ih;
  logic signed [30:0] word_qh;
  logic signed [30:0] word_iv;
  logic signed [30:0] word_qv;
  logic               first_word;

  assign first_word = entry_word == 9'd0;
  assign base_ih = first_word ? 40'sd0 : sum_ih;
  assign base_qh = first_word ? 40'sd0 : sum_qh;
  assign base_iv = first_word ? 40'sd0 : sum_iv;
  assign base_qv = first_word ? 40'sd0 : sum_qv;
  assign word_ih = 31'(product_ih0) + 31'(product_ih1);
  assign word_qh = 31'(product_qh0) + 31'(product_qh1);
  assign word_iv = 31'(product_iv0) + 31'(product_iv1);
  assign word_qv = 31'(product_qv0) + 31'(product_qv1);

  logic        done;
  logic [8:0]  done_gate;
  logic        done_last;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      sum_ih <= '0;
      sum_qh <= '0;
      sum_iv <= '0;
      sum_qv <= '0;
      done <= 1'b0;
      done_gate <= '0;
      done_last <= 1'b0;
    end else begin
      done <= lane_advance & gate_end & entry_pulse.lag0;
      if (lane_advance) begin
        done_gate <= entry_gate[8:0];
        done_last <= window_end;
        if (in_gate) begin
          sum_ih <= base_ih + 40'(word_ih);
          sum_qh <= base_qh - 40'(word_qh);
          sum_iv <= base_iv + 40'(word_iv);
          sum_qv <= base_qv - 40'(word_qv);
        end
      end
    end
  end

  // round half even and saturate, every cycle after accumulation
  function automatic logic signed [15:0] round_gate(input logic signed [39:0] sum, input logic [4:0] shift);
    logic signed [40:0] scaled;
    logic signed [40:0] quotient;
    logic               round_bit;
    logic               sticky;
    logic               round_up;
    logic [30:0]        below;
    logic signed [40:0] rounded;
    scaled = $signed({sum, 1'b0}) >>> shift;
    quotient = scaled >>> 1;
    round_bit = scaled[0];
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      below[bit_index] = 5'(bit_index + 1) < shift;
    end
    sticky = |(sum[30:0] & below);
    round_up = round_bit & (sticky | quotient[0]);
    rounded = quotient + 41'(round_up);
    if (rounded > 41'sd32767) begin
      round_gate = 16'sh7FFF;
    end else if (rounded < -41'sd32768) begin
      round_gate = -16'sh8000;
    end else begin
      round_gate = rounded[15:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      gate_valid <= 1'b0;
      gate_index <= '0;
      gate_last <= 1'b0;
      gate_ih <= '0;
      gate_qh <= '0;
      gate_iv <= '0;
      gate_qv <= '0;
      gate_lag0_first <= 1'b0;
      gate_lag1 <= 1'b0;
      gate_lag1_first <= 1'b0;
      gate_prev_write <= 1'b0;
      gate_final <= 1'b0;
      gate_block_pulses <= '0;
      gate_radial <= '0;
      gate_clear <= 1'b0;
      gate_unfold_na <= '0;
      gate_prf <= 1'b0;
    end else begin
      gate_valid <= done;
      if (done) begin
        gate_index <= done_gate;
        gate_last <= done_last;
        gate_ih <= round_gate(sum_ih, pulse.gate_shift);
        gate_qh <= round_gate(sum_qh, pulse.gate_shift);
        gate_iv <= round_gate(sum_iv, pulse.gate_shift);
        gate_qv <= round_gate(sum_qv, pulse.gate_shift);
        gate_lag0_first <= pulse.lag0_first;
        gate_lag1 <= pulse.lag1;
        gate_lag1_first <= pulse.lag1_first;
        gate_prev_write <= pulse.prev_write;
        gate_final <= pulse.final_pulse;
        gate_block_pulses <= pulse.block_pulses;
        gate_radial <= pulse.radial;
        gate_clear <= pulse.clear;
        gate_unfold_na <= pulse.unfold_na;
        gate_prf <= pulse.prf;
      end
    end
  end

endmodule
