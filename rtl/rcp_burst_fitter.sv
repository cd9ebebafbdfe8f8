module rcp_burst_fitter (
  input                      clk,
  input                      scan_en,
  input                      rst_async_n,
  input                      rst_sync_n,
  input                      in_valid,
  input               [27:0] in_burst,
  input                      trig_accept,
  input                      trig_prf,
  input               [1:0]  trig_tag,
  input               [31:0] cfg_fit_if,
  input                      trig_release,
  output logic               fit_idle,
  output logic               block_load,
  output logic               staged_valid,
  output logic        [1:0]  staged_tag,
  output logic        [31:0] staged_theta,
  output logic        [31:0] staged_freq,
  output logic        [23:0] afc_word,
  output logic               afc_update,
  output logic        [15:0] release_latency_max
);

  // age counts cycles from the last burst word, so age = n in cycle t31 + n
  localparam logic [15:0] MIX_LAST = 16'd32;
  localparam logic [15:0] BOX_FIRST = 16'd5;
  localparam logic [15:0] BOX_LAST = 16'd35;
  localparam logic [15:0] SUM_FIRST = 16'd6;
  localparam logic [15:0] SUM_LAST = 16'd36;
  localparam logic [15:0] LAG_I_FIRST = 16'd9;
  localparam logic [15:0] LAG_Q_LAST = 16'd38;
  localparam logic [15:0] CORDIC_START = 16'd39;
  localparam logic [15:0] THETA_READY = 16'd57;
  localparam logic [15:0] STAGE_AT = 16'd69;

  // sequencer
  logic        capturing;
  logic        fitting;
  logic [4:0]  word_count;
  logic [15:0] age;
  logic        last_word;

  assign last_word = capturing && in_valid && word_count == 5'd31;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      fit_idle <= 1'b1;
      capturing <= 1'b0;
      fitting <= 1'b0;
      staged_valid <= 1'b0;
      word_count <= '0;
      age <= '0;
    end else begin
      if (fit_idle && trig_accept) begin
        fit_idle <= 1'b0;
        capturing <= 1'b1;
        word_count <= 5'd1;
      end

      if (capturing && in_valid) begin
        word_count <= word_count + 5'd1;
      end

      if (last_word) begin
        capturing <= 1'b0;
        fitting <= 1'b1;
        age <= 16'd1;
      end else if ((fitting || staged_valid) && age != 16'hFFFF) begin
        age <= age + 16'd1;
      end

      if (fitting && age == STAGE_AT) begin
        fitting <= 1'b0;
        staged_valid <= 1'b1;
      end

      if (staged_valid && trig_release) begin
        staged_valid <= 1'b0;
        fit_idle <= 1'b1;
      end
    end
  end

  // fit IF and pulse tag
  // block_load also copies the rest of the committed set in the lane control, in the same cycle
  logic [31:0] fit_if;
  logic        if_loaded;
  logic        last_prf;

  logic        trigger_take;
  logic        trigger_clk;

  assign trigger_take = fit_idle & trig_accept;
  assign block_load = trigger_take & (~if_loaded | (trig_prf != last_prf));

  rcp_clock_gate u_trigger_gate (
    .clk(clk),
    .enable(trigger_take),
    .scan_en(scan_en),
    .gated_clk(trigger_clk)
  );

  always_ff @(posedge trigger_clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      fit_if <= '0;
      if_loaded <= 1'b0;
      last_prf <= 1'b0;
      staged_tag <= '0;
    end else if (trigger_take) begin
      if (block_load) begin
        fit_if <= cfg_fit_if;
      end
      if_loaded <= 1'b1;
      last_prf <= trig_prf;
      staged_tag <= trig_tag;
    end
  end

  // burst capture, shifted out one word a cycle while mixing
  logic [27:0] burst [32];
  logic        burst_shift;

  assign burst_shift = (fit_idle && trig_accept) || (capturing && in_valid)
                       || (fitting && age <= MIX_LAST);

  logic        burst_clk;

  rcp_clock_gate u_burst_gate (
    .clk(clk),
    .enable(burst_shift),
    .scan_en(scan_en),
    .gated_clk(burst_clk)
  );

  always_ff @(posedge burst_clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      for (int i = 0; i < 32; i++) begin
        burst[i] <= '0;
      end
    end else if (burst_shift) begin
      for (int i = 0; i < 31; i++) begin
        burst[i] <= burst[i + 1];
      end
      burst[31] <= in_burst;
    end
  end

  // mixer phases of the two samples at the head
  logic [31:0] phase_even;
  logic [31:0] phase_odd;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      phase_even <= '0;
      phase_odd <= '0;
    end else if (last_word) begin
      phase_even <= '0;
      phase_odd <= fit_if;
    end else if (fitting && age <= MIX_LAST) begin
      phase_even <= phase_even + {fit_if[30:0], 1'b0};
      phase_odd <= phase_odd + {fit_if[30:0], 1'b0};
    end
  end

  // table lookup
  logic signed [15:0] sine_even;
  logic signed [15:0] cosine_even;
  logic signed [15:0] sine_odd;
  logic signed [15:0] cosine_odd;

  rcp_sincos u_sincos_even (
    .phase  (phase_even[31:22]),
    .sine   (sine_even),
    .cosine (cosine_even)
  );

  rcp_sincos u_sincos_odd (
    .phase  (phase_odd[31:22]),
    .sine   (sine_odd),
    .cosine (cosine_odd)
  );

  logic signed [13:0] sample_even;
  logic signed [13:0] sample_odd;
  logic signed [15:0] sine_even_q;
  logic signed [15:0] cosine_even_q;
  logic signed [15:0] sine_odd_q;
  logic signed [15:0] cosine_odd_q;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      sample_even <= '0;
      sample_odd <= '0;
      sine_even_q <= '0;
      cosine_even_q <= '0;
      sine_odd_q <= '0;
      cosine_odd_q <= '0;
    end else begin
      sample_even <= burst[0][13:0];
      sample_odd <= burst[0][27:14];
      sine_even_q <= sine_even;
      cosine_even_q <= cosine_even;
      sine_odd_q <= sine_odd;
      cosine_odd_q <= cosine_odd;
    end
  end

  // mixer products
  logic signed [29:0] product_i_even;
  logic signed [29:0] product_q_even;
  logic signed [29:0] product_i_odd;
  logic signed [29:0] product_q_odd;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      product_i_even <= '0;
      product_q_even <= '0;
      product_i_odd <= '0;
      product_q_odd <= '0;
    end else begin
      product_i_even <= sample_even * cosine_even_q;
      product_q_even <= sample_even * sine_even_q;
      product_i_odd <= sample_odd * cosine_odd_q;
      product_q_odd <= sample_odd * sine_odd_q;
    end
  end

  // boxcar, two words per output
  logic signed [30:0] half_i;
  logic signed [30:0] half_q;
  logic signed [30:0] half_i_prev;
  logic signed [30:0] half_q_prev;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      half_i <= '0;
      half_q <= '0;
      half_i_prev <= '0;
      half_q_prev <= '0;
    end else begin
      half_i <= 31'(product_i_even) + 31'(product_i_odd);
      half_q <= -(31'(product_q_even) + 31'(product_q_odd));
      half_i_prev <= half_i;
      half_q_prev <= half_q;
    end
  end

  // the boxcar output fits 16 bits: |4 * 8192 * 32767| >> 15 is 32767
  logic signed [15:0] down_i;
  logic signed [15:0] down_q;
  logic signed [15:0] down_i_prev;
  logic signed [15:0] down_q_prev;
  logic               box_step;

  assign box_step = fitting && age >= BOX_FIRST && age <= BOX_LAST && age[0];

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      down_i <= '0;
      down_q <= '0;
      down_i_prev <= '0;
      down_q_prev <= '0;
    end else if (box_step) begin
      down_i <= 16'((32'(half_i_prev) + 32'(half_i)) >>> 15);
      down_q <= 16'((32'(half_q_prev) + 32'(half_q)) >>> 15);
      down_i_prev <= down_i;
      down_q_prev <= down_q;
    end
  end

  // plain sums
  logic signed [19:0] sum_i;
  logic signed [19:0] sum_q;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else if (last_word) begin
      sum_i <= '0;
      sum_q <= '0;
    end else if (fitting && age >= SUM_FIRST && age <= SUM_LAST && !age[0]) begin
      sum_i <= sum_i + 20'(down_i);
      sum_q <= sum_q + 20'(down_q);
    end
  end

  // lag-1 products, in-phase pair on even ages and quadrature pair on odd ones
  logic signed [15:0] lag_left_a;
  logic signed [15:0] lag_left_b;
  logic signed [31:0] lag_product_a;
  logic signed [31:0] lag_product_b;

  assign lag_left_a = age[0] ? down_q : down_i;
  assign lag_left_b = age[0] ? down_i : down_q;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      lag_product_a <= '0;
      lag_product_b <= '0;
    end else begin
      lag_product_a <= lag_left_a * down_i_prev;
      lag_product_b <= lag_left_b * down_q_prev;
    end
  end

  logic signed [35:0] corr_i;
  logic signed [35:0] corr_q;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      corr_i <= '0;
      corr_q <= '0;
    end else if (last_word) begin
      corr_i <= '0;
      corr_q <= '0;
    end else if (fitting && age >= LAG_I_FIRST && age <= LAG_Q_LAST) begin
      if (age[0]) begin
        corr_i <= corr_i + 36'(lag_product_a) + 36'(lag_product_b);
      end else begin
        corr_q <= corr_q + 36'(lag_product_a) - 36'(lag_product_b);
      end
    end
  end

  // vectoring
  logic        cordic_start;
  logic [31:0] alpha_c;
  logic [31:0] alpha_s;
  logic        corr_done;
  logic        sum_done;

  assign cordic_start = fitting && age == CORDIC_START;

  rcp_cordic_iter #(
    .WIDTH (36)
  ) u_cordic_corr (
    .clk       (clk),
    .rst_n     (rst_async_n),
    .start     (cordic_start),
    .x_in      (corr_i),
    .y_in      (corr_q),
    .done      (corr_done),
    .angle     (alpha_c)
  );

  rcp_cordic_iter #(
    .WIDTH (20)
  ) u_cordic_sum (
    .clk       (clk),
    .rst_n     (rst_async_n),
    .start     (cordic_start),
    .x_in      (sum_i),
    .y_in      (sum_q),
    .done      (sum_done),
    .angle     (alpha_s)
  );

  // nco and afc words
  logic [31:0] delta;
  logic [32:0] delta_63;
  logic [31:0] delta_63_q;
  logic [31:0] theta_word;
  logic [31:0] freq_word;
  logic [23:0] afc_next;

  assign delta = 32'($signed(alpha_c) >>> 2);
  assign delta_63 = {delta[26:0], 6'd0} - {delta[31], delta};

  // result words, clocked in the three cycles of a fit that load them
  logic        words_done;
  logic        theta_ready;
  logic        stage_now;
  logic        result_clk;

  assign words_done = corr_done & sum_done;
  assign theta_ready = fitting & (age == THETA_READY);
  assign stage_now = fitting & (age == STAGE_AT);

  rcp_clock_gate u_result_gate (
    .clk(clk),
    .enable(words_done | theta_ready | stage_now),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      delta_63_q <= '0;
      theta_word <= '0;
      freq_word <= '0;
      afc_next <= '0;
    end else begin
      if (words_done) begin
        delta_63_q <= 32'(delta_63 >> 1);
        freq_word <= fit_if + delta;
        afc_next <= delta[31:8];
      end
      if (theta_ready) begin
        theta_word <= alpha_s - delta_63_q;
      end
    end
  end

  // staged words and afc output
  always_ff @(posedge result_clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      staged_theta <= '0;
      staged_freq <= '0;
      afc_word <= '0;
    end else if (stage_now) begin
      staged_theta <= theta_word;
      staged_freq <= freq_word;
      afc_word <= afc_next;
    end
  end

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      afc_update <= 1'b0;
    end else begin
      afc_update <= stage_now;
    end
  end

  // worst release latency, read from the aclk domain
  // The latency passes two stages first, as the skid buffer's occupancy does, so that rst_n never tears it.
  logic        latency_live;
  logic [15:0] latency_seen;
  logic        latency_valid;
  logic [15:0] latency_held;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      latency_live <= 1'b0;
    end else begin
      latency_live <= staged_valid & trig_release;
    end
  end

  always_ff @(posedge clk) begin
    latency_seen <= age;
    latency_held <= latency_seen;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      latency_valid <= 1'b0;
    end else begin
      latency_valid <= latency_live;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      release_latency_max <= '0;
    end else if (latency_valid && latency_held > release_latency_max) begin
      release_latency_max <= latency_held;
    end
  end

endmodule
