`timescale 1ns/1ps

module sagato_rcp_t1_tb;

  localparam int TRIPS = 1;
  localparam int MAX_CYCLES = 131072;
  localparam int MAX_OPS = 1024;
  localparam int MAX_RECORDS = 4096;
  localparam int MAX_AFC = 2048;
  localparam int MAX_STATUS = 64;
  localparam int MAX_TARGETS = 64;
  localparam int MAX_RADIALS = 64;
  localparam int MAX_PULSES = 2048;
  localparam int MAX_REPORTS = 20;
  localparam int META_SIZE = 24;

  // limits from the specification's rates and fit schedule
  localparam int SKID_LIMIT = 104;
  localparam int LATENCY_LIMIT = 104;
  localparam int FIT_LATENCY = 70;

  // meta fields
  localparam int META_CYCLES = 0;
  localparam int META_OPS = 1;
  localparam int META_RECORDS = 2;
  localparam int META_AFC = 2 + TRIPS;
  localparam int META_STATUS = 3 + TRIPS;
  localparam int META_TARGETS = 4 + TRIPS;
  localparam int META_STALL_PCT = 5 + TRIPS;
  localparam int META_SEED = 6 + TRIPS;
  localparam int META_LOST = 7 + TRIPS;
  localparam int META_FLAGS = 8 + TRIPS;
  localparam int META_DRAIN = 9 + TRIPS;
  localparam int META_COLLISIONS = 10 + TRIPS;
  localparam int META_RESET_WAITING = 11 + TRIPS;
  localparam int META_RESET_HALF = 12 + TRIPS;
  localparam int META_QUEUED = 13 + TRIPS;
  localparam int META_RADIALS = 14 + TRIPS;

  localparam int FLAG_FIGURES = 0;
  localparam int FLAG_RECORD_DROPS = 1;
  localparam int FLAG_PULSE_LATENCY = 2;

  // radial expectations
  localparam logic [1:0] PAIRING_NONE = 2'd1;
  localparam logic [1:0] PAIRING_ALL = 2'd2;

  // op kinds
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_COLLIDE = 4'd3;
  localparam logic [3:0] OP_WRITE_PAIR = 4'd4;
  localparam logic [3:0] OP_WRITE_AT = 4'd5;

  // block identifier: metal revision 1 in bits 7:4, TRIPS in bits 3:0
  localparam logic [31:0] BLOCK_ID = 32'h52435011;

  // register addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h100;
  localparam logic [11:0] ADDR_DROPPED_WORDS = 12'h104;
  localparam logic [11:0] ADDR_DROPPED_RECORDS = 12'h10C;
  localparam logic [11:0] ADDR_SKID_HIGH_WATER = 12'h110;
  localparam logic [11:0] ADDR_RELEASE_LATENCY = 12'h114;

  // ports
  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        aresetn = 1'b0;
  logic        rx_valid = 1'b0;
  logic [55:0] rx_sample = '0;
  logic [27:0] rx_burst = '0;
  logic        trig_pulse = 1'b0;
  logic        trig_prf = 1'b0;
  logic [23:0] afc_word;
  logic        afc_update;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b0;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  sagato_rcp_t1 dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .rx_valid(rx_valid),
    .rx_sample(rx_sample),
    .rx_burst(rx_burst),
    .trig_pulse(trig_pulse),
    .trig_prf(trig_prf),
    .afc_word(afc_word),
    .afc_update(afc_update),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  string       test;
  string       case_dir;
  real         period_ns;
  logic [31:0]  meta [META_SIZE];
  logic [91:0]  stim [MAX_CYCLES];
  logic [231:0] ops [MAX_OPS];
  logic [128:0] expected [TRIPS * MAX_RECORDS];
  logic [55:0]  afc_expected [MAX_AFC];
  logic [95:0]  status_expected [MAX_STATUS];
  logic [63:0]  targets [MAX_TARGETS];
  logic [63:0]  radial_expected [MAX_RADIALS];

  int n_cycles;
  int n_ops;
  int n_records [TRIPS];
  int n_afc;
  int n_status;
  int n_targets;
  int n_radials;
  int n_pulses = 0;
  int pulse_afc [MAX_PULSES];
  int stall_pct;
  int lost_expected;
  int drain_cycles;
  int collisions_expected;
  int reset_waiting_expected;
  int reset_half_expected;
  int queued_expected;
  bit figures;
  bit record_drops;
  bit pulse_latency;

  // run state
  int cycle = -1;
  bit clocks_on = 1'b0;
  int failures = 0;
  string first_failure = "";
  logic [31:0] lfsr;
  bit stall;
  bit single_window = 1'b0;
  int single_beats = 0;
  logic [91:0] entry;
  int words_offered = 0;
  int first_word_cycle = -1;
  int last_word_cycle = -1;
  bit clk_reset_seen = 1'b0;
  bit aclk_reset_seen = 1'b0;
  int clk_since_reset = 0;
  int aclk_since_reset = 0;

  // failure log

  function automatic void fail(string message);
    if (failures == 0) begin
      first_failure = message;
    end
    failures++;
    if (failures <= MAX_REPORTS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // clocks from one time base

  /* verilator lint_off ZERODLY */
  initial begin
    wait (clocks_on);
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // case loading
  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.0;
    end
    case_dir = {"tests/cases_t1/", test};

    for (int i = 0; i < META_SIZE; i++) begin
      meta[i] = '0;
    end
    $readmemh({case_dir, "/meta.hex"}, meta);
    n_cycles = int'(meta[META_CYCLES]);
    n_ops = int'(meta[META_OPS]);
    for (int k = 0; k < TRIPS; k++) begin
      n_records[k] = int'(meta[META_RECORDS + k]);
    end
    n_afc = int'(meta[META_AFC]);
    n_status = int'(meta[META_STATUS]);
    n_targets = int'(meta[META_TARGETS]);
    stall_pct = int'(meta[META_STALL_PCT]);
    lost_expected = int'(meta[META_LOST]);
    drain_cycles = int'(meta[META_DRAIN]);
    collisions_expected = int'(meta[META_COLLISIONS]);
    reset_waiting_expected = int'(meta[META_RESET_WAITING]);
    reset_half_expected = int'(meta[META_RESET_HALF]);
    queued_expected = int'(meta[META_QUEUED]);
    n_radials = int'(meta[META_RADIALS]);
    figures = meta[META_FLAGS][FLAG_FIGURES];
    record_drops = meta[META_FLAGS][FLAG_RECORD_DROPS];
    pulse_latency = meta[META_FLAGS][FLAG_PULSE_LATENCY];
    lfsr = meta[META_SEED] | 32'h1;

    if (n_cycles < 1 || n_cycles > MAX_CYCLES || n_ops > MAX_OPS || n_afc > MAX_AFC
        || n_status > MAX_STATUS || n_targets > MAX_TARGETS || n_radials > MAX_RADIALS) begin
      $display("BENCH FAIL case %s missing or too large", case_dir);
      $error("case data");
      $finish;
    end

    $readmemh({case_dir, "/stim.hex"}, stim, 0, n_cycles - 1);
    if (n_ops > 0) begin
      $readmemh({case_dir, "/ops.hex"}, ops, 0, n_ops - 1);
    end
    for (int k = 0; k < TRIPS; k++) begin
      if (n_records[k] > MAX_RECORDS) begin
        $display("BENCH FAIL case %s has too many records", case_dir);
        $error("case data");
        $finish;
      end
      if (n_records[k] > 0) begin
        $readmemh($sformatf("%s/records_%0d.hex", case_dir, k + 1), expected,
                  k * MAX_RECORDS, k * MAX_RECORDS + n_records[k] - 1);
      end
    end
    if (n_afc > 0) begin
      $readmemh({case_dir, "/afc.hex"}, afc_expected, 0, n_afc - 1);
    end
    if (n_status > 0) begin
      $readmemh({case_dir, "/status.hex"}, status_expected, 0, n_status - 1);
    end
    if (n_targets > 0) begin
      $readmemh({case_dir, "/targets.hex"}, targets, 0, n_targets - 1);
    end
    if (n_radials > 0) begin
      $readmemh({case_dir, "/radials.hex"}, radial_expected, 0, n_radials - 1);
    end

    // every trigger of a sustained run is accepted, and its afc_update follows the 32nd word by the fit
    // latency, one cycle later at the input register
    if (pulse_latency) begin
      for (int c = 0; c < n_cycles; c++) begin
        if (stim[c][0] && stim[c][1]) begin
          int count;
          count = 0;
          for (int w = c; w < n_cycles; w++) begin
            if (stim[w][0]) begin
              count++;
              if (count == 32) begin
                if (n_pulses < MAX_PULSES) begin
                  pulse_afc[n_pulses] = w + 1 + FIT_LATENCY;
                end
                n_pulses++;
                break;
              end
            end
          end
        end
      end
      if (n_pulses > MAX_PULSES) begin
        $display("BENCH FAIL case %s has too many pulses", case_dir);
        $error("case data");
        $finish;
      end
    end

    // ports take the first cycle's values before the first edge
    rst_n = !stim[0][3];
    aresetn = !stim[0][4];
    clocks_on = 1'b1;
  end

  // watchdog
  initial begin
    wait (clocks_on);
    #((real'(n_cycles + drain_cycles) + 20000.0) * period_ns);
    $display("BENCH FAIL watchdog at cycle %0d: %s", cycle, first_failure);
    $error("watchdog");
    $finish;
  end
  /* verilator lint_on ZERODLY */

  // input ports, one stimulus entry per clk cycle

  always @(posedge clk) begin
    entry = (cycle < n_cycles) ? stim[cycle] : '0;
    rx_valid <= entry[0];
    trig_pulse <= entry[1];
    trig_prf <= entry[2];
    rst_n <= !entry[3];
    aresetn <= !entry[4];
    rx_sample <= entry[63:8];
    rx_burst <= entry[91:64];
    if (entry[0]) begin
      words_offered++;
      if (first_word_cycle < 0) begin
        first_word_cycle = cycle;
      end
      last_word_cycle = cycle;
    end
  end

  // ports are sampled at the clk falling edge, half a cycle before the rising edge that acts on them,
  // because the simulator may resume timed bench code after the flops of that edge have updated.
  // a rising aclk edge follows the falling clk edge of every odd cycle
  logic        seen_awready;
  logic        seen_wready;
  logic        seen_bvalid;
  logic        seen_arready;
  logic        seen_rvalid;
  logic [31:0] seen_rdata;
  logic        seen_awvalid;
  logic        seen_wvalid;
  logic        seen_bready;
  logic        seen_arvalid;
  logic        seen_rready;
  logic        tready_next = 1'b0;

  always @(posedge aclk) begin
    m_axis_tready <= tready_next;
  end

  function automatic logic [31:0] xorshift(logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // afc word
  int          afc_seen = 0;
  logic [23:0] afc_last = '0;
  int          pulses_seen = 0;

  // stream
  bit          beat_pending = 1'b0;
  logic [63:0] pending_data;
  bit          pending_last;
  bit          beat_index = 1'b0;
  logic [63:0] beat0;
  int          received [TRIPS];
  int          position [TRIPS];
  int          missed [TRIPS];
  int          received_total = 0;
  int          last_beat_cycle = 0;
  int          targets_seen = 0;
  bit          target_hit [MAX_TARGETS];
  int          radial_records [MAX_RADIALS];

  // records queued at the end of a stall
  bit          queue_window_before = 1'b0;
  int          queue_beats = 0;
  int          queue_moved = 0;

  // resets that meet a record on the stream
  bit          rst_n_before = 1'b0;
  bit          aresetn_before = 1'b0;
  int          reset_waiting = 0;
  int          reset_half = 0;

  // skid occupancy and release latency, as read over the register port
  int          read_edge_cycle = -1;
  int          skid_readings = 0;
  int          skid_max = 0;
  int          skid_read_cycle = -1;
  int          latency_readings = 0;
  int          latency_max = 0;

  function automatic void note_register(logic [11:0] addr, logic [31:0] value, int edge_cycle);
    if (addr == ADDR_ID && value != BLOCK_ID) begin
      fail($sformatf("ID %08h in cycle %0d, not %08h", value, edge_cycle, BLOCK_ID));
    end
    if (addr == ADDR_SKID_HIGH_WATER) begin
      skid_readings++;
      skid_read_cycle = edge_cycle;
      if (int'(value) > skid_max) begin
        skid_max = int'(value);
      end
      $display("skid high water %0d words, read in cycle %0d", value, edge_cycle);
      if (value > 32'(SKID_LIMIT)) begin
        fail($sformatf("SKID_HIGH_WATER %0d words, over the limit of %0d", value, SKID_LIMIT));
      end
    end
    if (addr == ADDR_RELEASE_LATENCY) begin
      latency_readings++;
      if (int'(value) > latency_max) begin
        latency_max = int'(value);
      end
      if (value > 32'(LATENCY_LIMIT)) begin
        fail($sformatf("RELEASE_LATENCY %0d cycles in cycle %0d, over the limit of %0d", value, edge_cycle,
                       LATENCY_LIMIT));
      end
    end
  endfunction

  function automatic void reset_meets_stream();
    if (beat_index) begin
      reset_half++;
    end else if (beat_pending) begin
      reset_waiting++;
    end
  endfunction

  // register port
  bit          write_response_held = 1'b0;
  bit          read_data_held = 1'b0;
  logic [31:0] rdata_held;
  bit          write_taken_before = 1'b0;
  bit          read_taken_before = 1'b0;

  initial begin
    for (int k = 0; k < TRIPS; k++) begin
      received[k] = 0;
      position[k] = 0;
      missed[k] = 0;
    end
    for (int i = 0; i < MAX_TARGETS; i++) begin
      target_hit[i] = 1'b0;
    end
    for (int i = 0; i < MAX_RADIALS; i++) begin
      radial_records[i] = 0;
    end
  end

  function automatic string field_diff(logic [127:0] want, logic [127:0] got);
    string names [13] = '{"power", "zdr", "velocity", "width", "rhohv", "phidp", "gate", "trip",
                          "prf_flag", "unfolded", "corrected", "zero_bits", "radial"};
    int low [13] = '{0, 16, 32, 48, 64, 80, 96, 105, 107, 108, 109, 110, 112};
    int width [13] = '{16, 16, 16, 16, 16, 16, 9, 2, 1, 1, 1, 2, 16};
    for (int f = 0; f < 13; f++) begin
      logic [127:0] mask;
      mask = ((128'd1 << width[f]) - 128'd1) << low[f];
      if ((want & mask) != (got & mask)) begin
        return $sformatf("field %s expected %0h got %0h", names[f],
                         (want & mask) >> low[f], (got & mask) >> low[f]);
      end
    end
    return "no field differs";
  endfunction

  function automatic void check_targets(logic [127:0] record);
    for (int i = 0; i < n_targets; i++) begin
      if (record[104:96] == targets[i][40:32] && record[106:105] == targets[i][42:41]
          && record[107] == targets[i][43] && record[127:112] == targets[i][63:48]) begin
        logic signed [15:0] error;
        error = signed'(record[47:32] - targets[i][15:0]);
        if (!record[108]) begin
          fail($sformatf("target %0d (trip %0d gate %0d radial %0d) not unfolded", i,
                         record[106:105] + 1, record[104:96], record[127:112]));
        end else if (error > signed'(targets[i][31:16]) || error < -signed'(targets[i][31:16])) begin
          fail($sformatf("target %0d (trip %0d gate %0d radial %0d): velocity %0d, expected %0d +- %0d",
                         i, record[106:105] + 1, record[104:96], record[127:112],
                         signed'(record[47:32]), signed'(targets[i][15:0]), targets[i][31:16]));
        end
        if (!target_hit[i]) begin
          target_hit[i] = 1'b1;
          targets_seen++;
        end
      end
    end
  endfunction

  // gate numbers, flag and pairing of the radials that the case names, independent of the model's records
  function automatic void check_radial(logic [127:0] record);
    for (int i = 0; i < n_radials; i++) begin
      if (record[127:112] == radial_expected[i][15:0] && record[106:105] == radial_expected[i][17:16]) begin
        string name;
        name = $sformatf("radial %0d trip %0d", record[127:112], record[106:105] + 1);
        if (32'(record[104:96]) != 32'(radial_records[i])) begin
          fail($sformatf("%s: record %0d has gate %0d", name, radial_records[i], record[104:96]));
        end
        if (record[107] != radial_expected[i][18]) begin
          fail($sformatf("%s: PRF flag %0d, expected %0d", name, record[107], radial_expected[i][18]));
        end
        if (radial_expected[i][20:19] == PAIRING_NONE && (record[108] || record[109])) begin
          fail($sformatf("%s must be unpaired: gate %0d has unfolded %0d and corrected %0d", name,
                         record[104:96], record[108], record[109]));
        end
        if (radial_expected[i][20:19] == PAIRING_ALL && !record[108]) begin
          fail($sformatf("%s must be paired: gate %0d has unfolded 0", name, record[104:96]));
        end
        radial_records[i]++;
      end
    end
  endfunction

  function automatic void take_record(logic [127:0] record);
    int k;
    int p;
    k = int'(record[106:105]);
    if (k >= TRIPS) begin
      fail($sformatf("record with trip field %0d", k));
      return;
    end
    if (record[111:110] != 2'b00) begin
      fail($sformatf("record of trip %0d gate %0d has bits 47:46 of beat 1 set", k + 1, record[104:96]));
    end
    check_targets(record);
    check_radial(record);
    received[k]++;
    received_total++;

    // in order, skipping only records that may be lost
    p = position[k];
    while (p < n_records[k] && expected[k * MAX_RECORDS + p][127:0] != record
           && (expected[k * MAX_RECORDS + p][128] || record_drops)) begin
      p++;
    end
    if (p < n_records[k] && expected[k * MAX_RECORDS + p][127:0] == record) begin
      missed[k] += p - position[k];
      position[k] = p + 1;
    end else if (position[k] >= n_records[k]) begin
      fail($sformatf("extra record on trip %0d: %032h", k + 1, record));
    end else begin
      fail($sformatf("run %s trip %0d record %0d gate %0d: %s (expected %032h, got %032h)",
                     test, k + 1, position[k], expected[k * MAX_RECORDS + position[k]][104:96],
                     field_diff(expected[k * MAX_RECORDS + position[k]][127:0], record),
                     expected[k * MAX_RECORDS + position[k]][127:0], record));
      position[k]++;
    end
  endfunction

  always @(negedge clk) begin
    // clk side
    if (!rst_n && rst_n_before && clk_reset_seen) begin
      reset_meets_stream();
      // rst_n clears the high-water mark, so it must have been read after the last word
      if (last_word_cycle >= 0 && skid_read_cycle < last_word_cycle + 4) begin
        fail($sformatf("rst_n asserted with no SKID_HIGH_WATER reading since the word of cycle %0d",
                       last_word_cycle));
      end
    end
    rst_n_before = rst_n;
    if (!rst_n) begin
      clk_reset_seen = 1'b1;
      clk_since_reset = 0;
    end else begin
      clk_since_reset++;
    end

    // rst_n clears afc_word and afc_update at once, before any edge
    if (!rst_n && clk_reset_seen && (afc_update || afc_word != '0)) begin
      fail($sformatf("afc_update %0d, afc_word %06h while rst_n is asserted", afc_update, afc_word));
    end
    if (!rst_n || !clk_reset_seen) begin
      afc_last = '0;
    end else if (afc_update) begin
      if (afc_seen >= n_afc) begin
        fail($sformatf("unexpected afc_update in cycle %0d, afc_word %06h", cycle, afc_word));
      end else if (afc_expected[afc_seen][55:24] != 32'(cycle) || afc_expected[afc_seen][23:0] != afc_word) begin
        fail($sformatf("afc update %0d: expected cycle %0d word %06h, got cycle %0d word %06h",
                       afc_seen, afc_expected[afc_seen][55:24], afc_expected[afc_seen][23:0],
                       cycle, afc_word));
      end
      afc_seen++;
      afc_last = afc_word;
      if (pulse_latency) begin
        if (pulses_seen >= n_pulses) begin
          fail($sformatf("afc_update in cycle %0d after the last pulse", cycle));
        end else if (32'(cycle) != 32'(pulse_afc[pulses_seen])) begin
          fail($sformatf("pulse %0d: afc_update in cycle %0d, expected t31 + %0d = %0d", pulses_seen, cycle,
                         FIT_LATENCY, pulse_afc[pulses_seen]));
        end
        pulses_seen++;
      end
    end else if (clk_since_reset >= 4 && afc_word != afc_last) begin
      fail($sformatf("afc_word changed to %06h without afc_update", afc_word));
      afc_last = afc_word;
    end

    // aclk side, for the rising aclk edge that follows
    if (cycle % 2 == 1) begin
      seen_awready = s_axil_awready;
      seen_wready = s_axil_wready;
      seen_bvalid = s_axil_bvalid;
      seen_arready = s_axil_arready;
      seen_rvalid = s_axil_rvalid;
      seen_rdata = s_axil_rdata;
      seen_awvalid = s_axil_awvalid;
      seen_wvalid = s_axil_wvalid;
      seen_bready = s_axil_bready;
      seen_arvalid = s_axil_arvalid;
      seen_rready = s_axil_rready;

      if (!aresetn && aresetn_before && aclk_reset_seen) begin
        reset_meets_stream();
      end
      aresetn_before = aresetn;
      if (!aresetn) begin
        aclk_reset_seen = 1'b1;
        aclk_since_reset = 0;
      end
      if (cycle < n_cycles && stim[cycle][7] && !queue_window_before) begin
        queue_beats = 2 * queued_expected;
        queue_moved = 0;
      end
      queue_window_before = cycle < n_cycles && stim[cycle][7];
      check_stream();
      check_register_port();
      if (aresetn) begin
        aclk_since_reset++;
      end

      // stream ready for the next aclk cycle
      lfsr = xorshift(lfsr);
      stall = (cycle < n_cycles) && (stim[cycle][5] || int'(lfsr % 100) < stall_pct);
      if (cycle < n_cycles && stim[cycle][6]) begin
        if (!single_window) begin
          single_window = 1'b1;
          single_beats = 0;
        end
        if (aresetn && m_axis_tvalid && m_axis_tready) begin
          single_beats++;
        end
        tready_next = single_beats == 0;
      end else begin
        single_window = 1'b0;
        tready_next = !stall;
      end
    end
  end

  function automatic void check_stream();
    if (!aresetn || !aclk_reset_seen) begin
      if (aclk_reset_seen && m_axis_tvalid) begin
        fail("m_axis_tvalid high while aresetn is asserted");
      end
      beat_pending = 1'b0;
      beat_index = 1'b0;
      queue_beats = 0;
      return;
    end

    // the next beat of a queued record is valid on the edge after the last one moved, whatever
    // m_axis_tready does, so with m_axis_tready high the beats leave on consecutive edges
    if (queue_moved > 0 && queue_moved < queue_beats && !m_axis_tvalid) begin
      fail($sformatf("m_axis_tvalid low after %0d of %0d queued beats", queue_moved, queue_beats));
      queue_beats = 0;
    end
    if (m_axis_tvalid && m_axis_tready && queue_moved < queue_beats) begin
      queue_moved++;
    end

    if (beat_pending && !m_axis_tvalid) begin
      fail("m_axis_tvalid fell before its beat moved");
    end else if (beat_pending && (m_axis_tdata != pending_data || m_axis_tlast != pending_last)) begin
      fail("m_axis_tdata or m_axis_tlast changed while the beat waited");
    end

    if (m_axis_tvalid && m_axis_tready) begin
      last_beat_cycle = cycle;
      if (m_axis_tlast != beat_index) begin
        fail($sformatf("m_axis_tlast is %0d on beat %0d of a record", m_axis_tlast, beat_index));
      end
      if (!beat_index) begin
        beat0 = m_axis_tdata;
      end else begin
        take_record({m_axis_tdata, beat0});
      end
      beat_index = !beat_index;
      beat_pending = 1'b0;
    end else begin
      beat_pending = m_axis_tvalid;
      pending_data = m_axis_tdata;
      pending_last = m_axis_tlast;
    end
  endfunction

  function automatic void check_register_port();
    if (!aresetn || !aclk_reset_seen) begin
      if (aclk_reset_seen && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
        fail("AXI4-Lite ready high while aresetn is asserted");
      end
      write_response_held = 1'b0;
      read_data_held = 1'b0;
      write_taken_before = 1'b0;
      read_taken_before = 1'b0;
      return;
    end

    if (s_axil_awready != s_axil_wready) begin
      fail("s_axil_awready and s_axil_wready differ");
    end
    if (s_axil_awready && !(s_axil_awvalid && s_axil_wvalid)) begin
      fail("s_axil_awready high without a write address and data");
    end
    if (s_axil_awready && s_axil_bvalid) begin
      fail("write taken while s_axil_bvalid is high");
    end
    if (s_axil_bvalid && s_axil_bresp != 2'b00) begin
      fail($sformatf("s_axil_bresp %0d", s_axil_bresp));
    end
    if (s_axil_rvalid && s_axil_rresp != 2'b00) begin
      fail($sformatf("s_axil_rresp %0d", s_axil_rresp));
    end
    if (s_axil_rvalid && s_axil_arready) begin
      fail("s_axil_arready high while read data waits");
    end
    if (!s_axil_rvalid && !s_axil_arready && aclk_since_reset >= 6) begin
      fail("s_axil_arready low with no read data waiting");
    end

    // no transfer before the fourth edge after the reset
    if ((s_axil_awvalid && s_axil_awready) || (s_axil_arvalid && s_axil_arready)) begin
      if (aclk_since_reset < 3) begin
        fail($sformatf("AXI4-Lite transfer at aclk edge %0d after aresetn rose", aclk_since_reset + 1));
      end
    end

    // responses follow on the next edge and hold until taken
    if (write_taken_before && !s_axil_bvalid) begin
      fail("s_axil_bvalid did not follow the write");
    end
    if (read_taken_before && !s_axil_rvalid) begin
      fail("s_axil_rvalid did not follow the read address");
    end
    if (write_response_held && !s_axil_bvalid) begin
      fail("s_axil_bvalid fell before s_axil_bready");
    end
    if (read_data_held && !s_axil_rvalid) begin
      fail("s_axil_rvalid fell before s_axil_rready");
    end else if (read_data_held && s_axil_rdata != rdata_held) begin
      fail("s_axil_rdata changed while the read data waited");
    end
    write_taken_before = s_axil_awvalid && s_axil_awready;
    read_taken_before = s_axil_arvalid && s_axil_arready;
    write_response_held = s_axil_bvalid && !s_axil_bready;
    read_data_held = s_axil_rvalid && !s_axil_rready;
    rdata_held = s_axil_rdata;
  endfunction

  // register master, driving at the clk falling edge after each rising aclk edge from the values
  // sampled before that edge
  int collisions_seen = 0;
  bit ops_done = 1'b0;
  int write_latency = -1;

  task automatic aclk_step();
    @(negedge clk);
    while (cycle % 2 != 0) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_cycle(int target);
    aclk_step();
    while (cycle < target) begin
      aclk_step();
    end
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int aw_delay, input int w_delay, output int taken);
    int step;
    bit aw_done;
    bit w_done;
    step = 0;
    aw_done = 1'b0;
    w_done = 1'b0;
    taken = -1;
    s_axil_awaddr = addr;
    s_axil_wdata = data;
    s_axil_wstrb = strb;
    s_axil_awvalid = (aw_delay == 0);
    s_axil_wvalid = (w_delay == 0);
    while (!(aw_done && w_done)) begin
      aclk_step();
      step++;
      if (seen_awvalid && seen_awready) begin
        aw_done = 1'b1;
        taken = cycle;
      end
      if (seen_wvalid && seen_wready) begin
        w_done = 1'b1;
      end
      if (step > 200) begin
        fail($sformatf("write to %03h not taken", addr));
        break;
      end
      s_axil_awvalid = !aw_done && step >= aw_delay;
      s_axil_wvalid = !w_done && step >= w_delay;
    end
  endtask

  task automatic axi_response(input int b_delay);
    int step;
    step = 0;
    s_axil_bready = (b_delay == 0);
    forever begin
      aclk_step();
      step++;
      if (seen_bvalid && seen_bready) begin
        break;
      end
      if (step > 200) begin
        fail("no write response");
        break;
      end
      s_axil_bready = step >= b_delay;
    end
    s_axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, input int r_delay, output logic [31:0] data);
    int step;
    step = 0;
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    forever begin
      aclk_step();
      step++;
      if (seen_arvalid && seen_arready) begin
        read_edge_cycle = cycle;
        break;
      end
      if (step > 200) begin
        fail($sformatf("read of %03h not taken", addr));
        break;
      end
    end
    s_axil_arvalid = 1'b0;
    step = 0;
    s_axil_rready = (r_delay == 0);
    forever begin
      aclk_step();
      step++;
      if (seen_rvalid && seen_rready) begin
        data = seen_rdata;
        break;
      end
      if (step > 200) begin
        fail($sformatf("no read data for %03h", addr));
        data = 'x;
        break;
      end
      s_axil_rready = step >= r_delay;
    end
    s_axil_rready = 1'b0;
  endtask

  // write and read started together; the read is offered ar_delay edges later
  task automatic axi_collide(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             input int ar_delay, input logic [31:0] old_value,
                             input logic [31:0] new_value, input logic [31:0] mask);
    int step;
    int write_edge;
    int read_edge;
    bit response_done;
    bit data_done;
    logic [31:0] value;
    step = 0;
    write_edge = -1;
    read_edge = -1;
    response_done = 1'b0;
    data_done = 1'b0;
    s_axil_awaddr = addr;
    s_axil_wdata = data;
    s_axil_wstrb = strb;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_araddr = addr;
    s_axil_arvalid = (ar_delay == 0);
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    while (!(response_done && data_done)) begin
      aclk_step();
      step++;
      if (seen_awvalid && seen_awready) begin
        write_edge = step;
      end
      if (seen_arvalid && seen_arready) begin
        read_edge = step;
      end
      if (seen_bvalid && seen_bready) begin
        response_done = 1'b1;
      end
      if (seen_rvalid && seen_rready) begin
        value = seen_rdata;
        data_done = 1'b1;
      end
      if (step > 200) begin
        fail($sformatf("collision at %03h did not finish", addr));
        break;
      end
      s_axil_awvalid = write_edge < 0;
      s_axil_wvalid = write_edge < 0;
      s_axil_arvalid = read_edge < 0 && step >= ar_delay;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    if (read_edge < 0 || write_edge < 0) begin
      return;
    end
    if (read_edge <= write_edge) begin
      if (read_edge == write_edge) begin
        collisions_seen++;
      end
      if ((value & mask) != (old_value & mask)) begin
        fail($sformatf("read of %03h at the write's edge or before: expected %08h, got %08h",
                       addr, old_value & mask, value & mask));
      end
    end else if ((value & mask) != (old_value & mask) && (value & mask) != (new_value & mask)) begin
      fail($sformatf("read of %03h after the write: got %08h, neither %08h nor %08h",
                     addr, value & mask, old_value & mask, new_value & mask));
    end
  endtask

  // second write offered while the first response is held
  task automatic axi_write_pair(input logic [11:0] addr, input logic [31:0] first, input logic [31:0] second,
                                input int b_delay);
    int taken;
    int step;
    axi_write(addr, first, 4'hF, 0, 0, taken);
    s_axil_wdata = second;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b0;
    step = 0;
    while (step < b_delay) begin
      aclk_step();
      step++;
      if (seen_awvalid && seen_awready) begin
        fail($sformatf("second write to %03h taken while the first response waits", addr));
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    axi_response(0);
    axi_write(addr, second, 4'hF, 0, 0, taken);
    axi_response(0);
  endtask

  initial begin
    logic [231:0] op;
    logic [31:0] value;
    int taken;
    int issued;
    wait (clocks_on);
    for (int i = 0; i < n_ops; i++) begin
      op = ops[i];
      wait_cycle(int'(op[31:0]));
      case (op[179:176])
        OP_WRITE: begin
          issued = cycle;
          axi_write(op[171:160], op[95:64], op[175:172], int'(op[183:180]), int'(op[187:184]), taken);
          if (op[63:32] != 0 && taken > int'(op[63:32])) begin
            fail($sformatf("write to %03h taken in cycle %0d, after its deadline %0d",
                           op[171:160], taken, op[63:32]));
          end
          if (op[187:180] == 0) begin
            write_latency = taken - issued;
          end
          axi_response(int'(op[191:188]));
        end
        // taken exactly in the given cycle, offered as early as earlier writes needed
        OP_WRITE_AT: begin
          if (write_latency < 0) begin
            fail("no write before an exactly placed one");
          end
          wait_cycle(int'(op[63:32]) - write_latency);
          axi_write(op[171:160], op[95:64], op[175:172], 0, 0, taken);
          if (taken != int'(op[63:32])) begin
            fail($sformatf("write to %03h taken in cycle %0d, not in cycle %0d", op[171:160], taken,
                           op[63:32]));
          end
          axi_response(0);
        end
        OP_READ: begin
          axi_read(op[171:160], int'(op[195:192]), value);
          note_register(op[171:160], value, read_edge_cycle);
          if (op[63:32] != 0 && read_edge_cycle != int'(op[63:32])) begin
            fail($sformatf("read of %03h taken in cycle %0d, not in cycle %0d", op[171:160], read_edge_cycle,
                           op[63:32]));
          end
          if ((value & op[159:128]) != (op[127:96] & op[159:128])) begin
            fail($sformatf("read of %03h: expected %08h, got %08h (mask %08h)",
                           op[171:160], op[127:96] & op[159:128], value & op[159:128], op[159:128]));
          end
        end
        OP_COLLIDE: begin
          axi_collide(op[171:160], op[95:64], op[175:172], int'(op[199:196]), op[127:96], op[231:200],
                      op[159:128]);
        end
        OP_WRITE_PAIR: begin
          axi_write_pair(op[171:160], op[95:64], op[231:200], int'(op[191:188]));
        end
        default: begin
          fail($sformatf("op %0d has unknown kind %0d", i, op[179:176]));
        end
      endcase
    end
    ops_done = 1'b1;
  end

  // end of run
  function automatic int total_records();
    int total;
    total = 0;
    for (int k = 0; k < TRIPS; k++) begin
      total += n_records[k];
    end
    return total;
  endfunction

  initial begin
    logic [31:0] value;
    logic [31:0] dropped_records;
    logic [31:0] dropped_words;
    logic [31:0] high_water;
    logic [31:0] latency;
    logic [31:0] status_bits;
    int expected_total;

    wait (clocks_on);
    wait (cycle >= n_cycles && ops_done);
    while (cycle < n_cycles + drain_cycles) begin
      aclk_step();
      if (!record_drops && received_total + lost_expected >= total_records()) begin
        break;
      end
      if (record_drops && cycle - last_beat_cycle > 1000 && cycle > n_cycles + 1000) begin
        break;
      end
    end

    // status registers
    dropped_records = '0;
    dropped_words = '0;
    high_water = '0;
    latency = '0;
    status_bits = '0;
    for (int i = 0; i < n_status; i++) begin
      logic [11:0] addr;
      logic [31:0] mask;
      addr = status_expected[i][43:32];
      mask = status_expected[i][95:64];
      axi_read(addr, 0, value);
      note_register(addr, value, read_edge_cycle);
      if ((value & mask) != (status_expected[i][31:0] & mask)) begin
        fail($sformatf("register %03h: expected %08h, got %08h (mask %08h)", addr,
                       status_expected[i][31:0] & mask, value & mask, mask));
      end
      case (addr)
        ADDR_STATUS: status_bits = value;
        ADDR_DROPPED_WORDS: dropped_words = value;
        ADDR_DROPPED_RECORDS: dropped_records = value;
        ADDR_SKID_HIGH_WATER: high_water = value;
        ADDR_RELEASE_LATENCY: latency = value;
        default: ;
      endcase
    end

    // record counts
    expected_total = total_records();
    for (int k = 0; k < TRIPS; k++) begin
      if (!record_drops && lost_expected == 0 && (received[k] != n_records[k] || missed[k] != 0)) begin
        fail($sformatf("trip %0d: %0d records expected, %0d received", k + 1, n_records[k], received[k]));
      end
    end
    if (record_drops) begin
      if (received_total + int'(dropped_records) + lost_expected != expected_total) begin
        fail($sformatf("%0d records received, %0d dropped, %0d lost to resets, %0d expected",
                       received_total, dropped_records, lost_expected, expected_total));
      end
      if (status_bits[5] != (dropped_records != 0)) begin
        fail($sformatf("STATUS bit 5 is %0d with %0d dropped records", status_bits[5], dropped_records));
      end
    end else if (lost_expected != 0) begin
      if (received_total + lost_expected != expected_total) begin
        fail($sformatf("%0d records received, %0d lost to resets, %0d expected",
                       received_total, lost_expected, expected_total));
      end
    end
    if (afc_seen != n_afc) begin
      fail($sformatf("%0d afc updates expected, %0d seen", n_afc, afc_seen));
    end
    if (targets_seen != n_targets) begin
      fail($sformatf("%0d of %0d targets seen", targets_seen, n_targets));
    end
    for (int i = 0; i < n_radials; i++) begin
      if (32'(radial_records[i]) != 32'(radial_expected[i][41:32])) begin
        fail($sformatf("radial %0d trip %0d: %0d records, expected %0d", radial_expected[i][15:0],
                       radial_expected[i][17:16] + 1, radial_records[i], radial_expected[i][41:32]));
      end
    end
    if (skid_readings == 0 || latency_readings == 0) begin
      fail("SKID_HIGH_WATER or RELEASE_LATENCY never read");
    end
    if (pulse_latency && pulses_seen != n_pulses) begin
      fail($sformatf("%0d of %0d pulses gave an afc_update", pulses_seen, n_pulses));
    end
    if (collisions_seen < collisions_expected) begin
      fail($sformatf("%0d same-edge read and write collisions seen, %0d needed", collisions_seen,
                     collisions_expected));
    end

    if (queue_moved < 2 * queued_expected) begin
      fail($sformatf("%0d of %0d queued beats left back to back", queue_moved, 2 * queued_expected));
    end

    if (reset_waiting < reset_waiting_expected || reset_half < reset_half_expected) begin
      fail($sformatf("resets met %0d waiting first beats and %0d half-sent records, %0d and %0d needed",
                     reset_waiting, reset_half, reset_waiting_expected, reset_half_expected));
    end

    $display("run %s: %0d cycles, %0d records, %0d afc updates, resets met %0d waiting and %0d half-sent records",
             test, cycle, received_total, afc_seen, reset_waiting, reset_half);
    $display("run %s: skid high water at most %0d words in %0d readings (limit %0d)", test, skid_max,
             skid_readings, SKID_LIMIT);
    $display("run %s: release latency at most %0d cycles in %0d readings (limit %0d)", test, latency_max,
             latency_readings, LATENCY_LIMIT);
    if (pulse_latency) begin
      $display("run %s: %0d of %0d pulses gave afc_update at t31 + %0d", test, pulses_seen, n_pulses,
               FIT_LATENCY);
    end
    if (figures) begin
      $display("FIGURE cycles %0d", cycle);
      $display("FIGURE words_per_kcycle %0d",
               (words_offered * 1000) / (last_word_cycle - first_word_cycle + 1));
      $display("FIGURE dropped_words %0d", dropped_words);
      $display("FIGURE release_latency_max %0d", latency);
      $display("FIGURE skid_high_water %0d", high_water);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", failures, first_failure);
      $error("bench failed");
    end
    $finish;
  end

endmodule
