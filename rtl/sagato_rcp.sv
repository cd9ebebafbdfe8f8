module sagato_rcp #(
  parameter int TRIPS = 2
) (
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        aresetn,

  input  logic        rx_valid,
  input  logic [55:0] rx_sample,
  input  logic [27:0] rx_burst,
  input  logic        trig_pulse,
  input  logic        trig_prf,
  output logic [23:0] afc_word,
  output logic        afc_update,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // scan chains are stitched in layout
  assign scan_out = '0;

  // resets
  logic rst_async_n;
  logic rst_sync_n;
  logic arst_async_n;
  logic arst_sync_n;

  rcp_reset_sync u_rst_clk (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_async_n(rst_async_n),
    .rst_sync_n(rst_sync_n)
  );

  rcp_reset_sync u_rst_aclk (
    .clk(aclk),
    .rst_in_n(aresetn),
    .test_mode(test_mode),
    .rst_async_n(arst_async_n),
    .rst_sync_n(arst_sync_n)
  );

  // configuration
  logic [8:0]           cfg_gate_len;
  logic [9:0]           cfg_gate_count;
  logic [9:0]           cfg_block_pulses;
  logic [4:0]           cfg_gate_shift;
  logic [31:0]          cfg_fit_if;
  logic [2:0]           cfg_unfold_na;
  logic [TRIPS*32-1:0]  cfg_range_delay;

  // skid buffer
  logic        in_valid;
  logic [27:0] in_burst;
  logic        in_prf;
  logic        trig_accept;
  logic [1:0]  trig_tag;
  logic        fit_idle;
  logic        block_load;
  logic        staged_valid;
  logic [1:0]  staged_tag;
  logic        lane_advance;
  logic [55:0] head_word;
  logic        head_trig;
  logic        head_prf;
  logic [1:0]  head_tag;
  logic [31:0] dropped_words;
  logic [31:0] rejected_triggers;
  logic [8:0]  skid_high_water;
  logic        drop_word_event;
  logic        reject_event;

  rcp_skid u_skid (
    .clk(clk),
    .scan_en(scan_en),
    .rst_async_n(rst_async_n),
    .rst_sync_n(rst_sync_n),
    .rx_valid(rx_valid),
    .rx_sample(rx_sample),
    .rx_burst(rx_burst),
    .trig_pulse(trig_pulse),
    .trig_prf(trig_prf),
    .fit_idle(fit_idle),
    .staged_valid(staged_valid),
    .staged_tag(staged_tag),
    .in_valid(in_valid),
    .in_burst(in_burst),
    .in_prf(in_prf),
    .trig_accept(trig_accept),
    .trig_tag(trig_tag),
    .lane_advance(lane_advance),
    .head_word(head_word),
    .head_trig(head_trig),
    .head_prf(head_prf),
    .head_tag(head_tag),
    .dropped_words(dropped_words),
    .rejected_triggers(rejected_triggers),
    .high_water(skid_high_water),
    .drop_event(drop_word_event),
    .reject_event(reject_event)
  );

  // burst fitter
  logic [31:0] staged_theta;
  logic [31:0] staged_freq;
  logic [15:0] release_latency_max;

  rcp_burst_fitter u_fit (
    .clk(clk),
    .scan_en(scan_en),
    .rst_async_n(rst_async_n),
    .rst_sync_n(rst_sync_n),
    .in_valid(in_valid),
    .in_burst(in_burst),
    .trig_accept(trig_accept),
    .trig_prf(in_prf),
    .trig_tag(trig_tag),
    .cfg_fit_if(cfg_fit_if),
    .trig_release(lane_advance & head_trig),
    .fit_idle(fit_idle),
    .block_load(block_load),
    .staged_valid(staged_valid),
    .staged_tag(staged_tag),
    .staged_theta(staged_theta),
    .staged_freq(staged_freq),
    .afc_word(afc_word),
    .afc_update(afc_update),
    .release_latency_max(release_latency_max)
  );

  // lane control
  logic [31:0]          nco_freq;
  logic [8:0]           gate_len;
  logic [9:0]           gate_count;
  logic [4:0]           gate_shift;
  logic [TRIPS*32-1:0]  range_delay;
  logic                 pulse_processed;
  logic [10:0]          pulse_index;
  logic [9:0]           block_pulses;
  logic [15:0]          pulse_radial;
  logic                 pulse_clear;
  logic [2:0]           unfold_na;
  logic                 pulse_prf;
  logic                 short_block_event;
  logic                 long_block_event;
  logic [15:0]          radials;

  rcp_lane_ctrl #(
    .TRIPS(TRIPS)
  ) u_ctrl (
    .clk(clk),
    .scan_en(scan_en),
    .rst_async_n(rst_async_n),
    .rst_sync_n(rst_sync_n),
    .lane_advance(lane_advance),
    .head_trig(head_trig),
    .head_prf(head_prf),
    .staged_freq(staged_freq),
    .block_load(block_load),
    .cfg_gate_len(cfg_gate_len),
    .cfg_gate_count(cfg_gate_count),
    .cfg_block_pulses(cfg_block_pulses),
    .cfg_gate_shift(cfg_gate_shift),
    .cfg_unfold_na(cfg_unfold_na),
    .cfg_range_delay(cfg_range_delay),
    .nco_freq(nco_freq),
    .gate_len(gate_len),
    .gate_count(gate_count),
    .gate_shift(gate_shift),
    .range_delay(range_delay),
    .pulse_processed(pulse_processed),
    .pulse_index(pulse_index),
    .block_pulses(block_pulses),
    .pulse_radial(pulse_radial),
    .pulse_clear(pulse_clear),
    .unfold_na(unfold_na),
    .pulse_prf(pulse_prf),
    .short_block_event(short_block_event),
    .long_block_event(long_block_event),
    .radials(radials)
  );

  // trips
  logic [TRIPS:0][31:0]        lane_phase;
  logic [TRIPS-1:0]            short_pulse_events;
  logic [TRIPS-1:0]            mom_valid;
  logic [TRIPS-1:0][8:0]       mom_gate;
  logic [TRIPS-1:0]            mom_last;
  logic [TRIPS-1:0][15:0]      mom_power;
  logic [TRIPS-1:0][15:0]      mom_zdr;
  logic [TRIPS-1:0][15:0]      mom_velocity;
  logic [TRIPS-1:0][15:0]      mom_width;
  logic [TRIPS-1:0][15:0]      mom_rhohv;
  logic [TRIPS-1:0][15:0]      mom_phidp;
  logic [TRIPS-1:0][15:0]      mom_radial;
  logic [TRIPS-1:0]            mom_clear;
  logic [TRIPS-1:0][2:0]       mom_unfold_na;
  logic [TRIPS-1:0]            mom_prf;

  // lane 1 loads the fitted phase, lane k the running phase of lane k-1
  assign lane_phase[0] = staged_theta;

  for (genvar k = 1; k <= TRIPS; k++) begin : u_trip
    logic               gate_valid;
    logic [8:0]         gate_index;
    logic               gate_last;
    logic signed [15:0] gate_ih;
    logic signed [15:0] gate_qh;
    logic signed [15:0] gate_iv;
    logic signed [15:0] gate_qv;
    logic               gate_lag0_first;
    logic               gate_lag1;
    logic               gate_lag1_first;
    logic               gate_prev_write;
    logic               gate_final;
    logic [9:0]         gate_block_pulses;
    logic [15:0]        gate_radial;
    logic               gate_clear;
    logic [2:0]         gate_unfold_na;
    logic               gate_prf;

    rcp_trip_lane #(
      .TRIP(k)
    ) u_lane (
      .clk(clk),
      .rst_async_n(rst_async_n),
      .lane_advance(lane_advance),
      .head_word(head_word),
      .head_trig(head_trig),
      .nco_freq(nco_freq),
      .load_phase(lane_phase[k-1]),
      .phase_out(lane_phase[k]),
      .gate_len(gate_len),
      .gate_count(gate_count),
      .gate_shift(gate_shift),
      .range_delay(range_delay[(k-1)*32 +: 32]),
      .pulse_processed(pulse_processed),
      .pulse_index(pulse_index),
      .block_pulses(block_pulses),
      .pulse_radial(pulse_radial),
      .pulse_clear(pulse_clear),
      .unfold_na(unfold_na),
      .pulse_prf(pulse_prf),
      .gate_valid(gate_valid),
      .gate_index(gate_index),
      .gate_last(gate_last),
      .gate_ih(gate_ih),
      .gate_qh(gate_qh),
      .gate_iv(gate_iv),
      .gate_qv(gate_qv),
      .gate_lag0_first(gate_lag0_first),
      .gate_lag1(gate_lag1),
      .gate_lag1_first(gate_lag1_first),
      .gate_prev_write(gate_prev_write),
      .gate_final(gate_final),
      .gate_block_pulses(gate_block_pulses),
      .gate_radial(gate_radial),
      .gate_clear(gate_clear),
      .gate_unfold_na(gate_unfold_na),
      .gate_prf(gate_prf),
      .short_pulse_event(short_pulse_events[k-1])
    );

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
      .TRIP(k)
    ) u_corr (
      .clk(clk),
      .rst_n(rst_async_n),
      .scan_en(scan_en),
      .gate_valid(gate_valid),
      .gate_index(gate_index),
      .gate_last(gate_last),
      .gate_ih(gate_ih),
      .gate_qh(gate_qh),
      .gate_iv(gate_iv),
      .gate_qv(gate_qv),
      .gate_lag0_first(gate_lag0_first),
      .gate_lag1(gate_lag1),
      .gate_lag1_first(gate_lag1_first),
      .gate_prev_write(gate_prev_write),
      .gate_final(gate_final),
      .gate_block_pulses(gate_block_pulses),
      .gate_radial(gate_radial),
      .gate_clear(gate_clear),
      .gate_unfold_na(gate_unfold_na),
      .gate_prf(gate_prf),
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

    rcp_moments #(
      .TRIP(k)
    ) u_mom (
      .clk(clk),
      .rst_n(rst_async_n),
      .scan_en(scan_en),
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
      .sum_prf(sum_prf),
      .mom_valid(mom_valid[k-1]),
      .mom_gate(mom_gate[k-1]),
      .mom_last(mom_last[k-1]),
      .mom_power(mom_power[k-1]),
      .mom_zdr(mom_zdr[k-1]),
      .mom_velocity(mom_velocity[k-1]),
      .mom_width(mom_width[k-1]),
      .mom_rhohv(mom_rhohv[k-1]),
      .mom_phidp(mom_phidp[k-1]),
      .mom_radial(mom_radial[k-1]),
      .mom_clear(mom_clear[k-1]),
      .mom_unfold_na(mom_unfold_na[k-1]),
      .mom_prf(mom_prf[k-1])
    );
  end

  // unfolder
  logic         rec_valid;
  logic [127:0] rec_data;

  rcp_unfolder #(
    .TRIPS(TRIPS)
  ) u_unfold (
    .clk(clk),
    .rst_n(rst_async_n),
    .scan_en(scan_en),
    .mom_valid(mom_valid),
    .mom_gate(mom_gate),
    .mom_last(mom_last),
    .mom_power(mom_power),
    .mom_zdr(mom_zdr),
    .mom_velocity(mom_velocity),
    .mom_width(mom_width),
    .mom_rhohv(mom_rhohv),
    .mom_phidp(mom_phidp),
    .mom_radial(mom_radial),
    .mom_clear(mom_clear),
    .mom_unfold_na(mom_unfold_na),
    .mom_prf(mom_prf),
    .rec_valid(rec_valid),
    .rec_data(rec_data)
  );

  // record stream
  logic [31:0] dropped_records;
  logic        drop_record_event;

  rcp_stream_out u_stream (
    .clk(clk),
    .scan_en(scan_en),
    .rst_async_n(rst_async_n),
    .rst_sync_n(rst_sync_n),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .aclk(aclk),
    .arst_async_n(arst_async_n),
    .arst_sync_n(arst_sync_n),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .dropped_records(dropped_records),
    .drop_event(drop_record_event)
  );

  // registers
  rcp_regs #(
    .TRIPS(TRIPS)
  ) u_regs (
    .aclk(aclk),
    .arst_async_n(arst_async_n),
    .arst_sync_n(arst_sync_n),
    .clk(clk),
    .rst_async_n(rst_async_n),
    .rst_sync_n(rst_sync_n),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .cfg_gate_len(cfg_gate_len),
    .cfg_gate_count(cfg_gate_count),
    .cfg_block_pulses(cfg_block_pulses),
    .cfg_gate_shift(cfg_gate_shift),
    .cfg_fit_if(cfg_fit_if),
    .cfg_unfold_na(cfg_unfold_na),
    .cfg_range_delay(cfg_range_delay),
    .dropped_words(dropped_words),
    .rejected_triggers(rejected_triggers),
    .dropped_records(dropped_records),
    .skid_high_water(skid_high_water),
    .release_latency(release_latency_max),
    .radials(radials),
    .short_block_event(short_block_event),
    .long_block_event(long_block_event),
    .short_pulse_event(|short_pulse_events),
    .drop_word_event(drop_word_event),
    .reject_event(reject_event),
    .drop_record_event(drop_record_event),
    .block_load(block_load)
  );

endmodule
