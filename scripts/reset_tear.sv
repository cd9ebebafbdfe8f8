`timescale 1ns/1ps

// the level's top and its TRIPS, which reset_tear.py names; both levels have the same ports
`ifndef RESET_TEAR_TOP
`define RESET_TEAR_TOP sagato_rcp
`endif
`ifndef RESET_TEAR_TRIPS
`define RESET_TEAR_TRIPS 2
`endif

module reset_tear_sim;

  localparam real CLK_NS = 8.0;
  localparam int TRIPS = `RESET_TEAR_TRIPS;
  localparam int SET_BITS = 9 + 10 + 10 + 5 + 32 + 3 + TRIPS * 32;
  localparam int RESET_CYCLES = 8;
  localparam int START_CYCLES = 24;
  localparam int DRAIN_CYCLES = 2000;
  localparam int MAX_STIM = 65536;
  localparam int MAX_CONFIG = 64;
  localparam int MAX_SETS = 256;
  localparam int MAX_REPORTS = 10;
  localparam int WINDOW = 3;

  localparam logic [11:0] ADDR_GATE_SHIFT = 12'h01C;
  localparam logic [11:0] ADDR_FIT_IF = 12'h020;
  localparam logic [11:0] ADDR_COMMIT = 12'h028;
  localparam logic [11:0] ADDR_STATUS = 12'h100;
  localparam logic [11:0] ADDR_DROPPED_RECORDS = 12'h10C;

  // a second configuration beside the case's: another gate shift and a nominal IF about 2 kHz away
  localparam logic [4:0] SHIFT_FLIP = 5'h1F;
  localparam logic [31:0] FIT_IF_FLIP = 32'h0000A5A5;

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

  `RESET_TEAR_TOP dut (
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

  // nets of the flattened design, connected by reset_tear_probes.svh below the level's prefix
  logic                rec_valid;
  logic [127:0]        rec_data;
  logic                stream_load;
  logic                stream_full;
  logic [4:0]          stream_fill;
  logic [63:0]         second_beat;
  logic [SET_BITS-1:0] committed;
  logic [5:0]          status;
  logic                status6;
  logic [5:0]          status_set;
  logic                config_taken;
  logic                rst_sync_n;
  logic [31:0]         dropped_words;
  logic [31:0]         rejected_triggers;
  logic [31:0]         dropped_records;
  logic [15:0]         radials;
  logic [8:0]          high_water;
  logic [8:0]          occupancy;
  logic [15:0]         latency_max;
  logic [15:0]         age;
  logic                staged_valid;
  logic                trig_release;
  logic                reject;
  logic                release_now;
  logic                final_next;

  `include "reset_tear_probes.svh"

  // clk and aclk from one time base, rising edges aligned
  int cycle = 0;

  initial begin
    forever begin
      #(CLK_NS / 2.0);
      clk = 1'b1;
      aclk = ~aclk;
      cycle = cycle + 1;
      #(CLK_NS / 2.0);
      clk = 1'b0;
    end
  end

  // run settings
  string       kind;
  int unsigned seed = 1;
  int          event_index = 0;
  bit          survey;
  bit          clk_kind;

  // failures
  int    failures = 0;
  string first_failure = "";
  int    check_failures [string];

  function automatic void fail(string check, string text);
    failures++;
    if (!check_failures.exists(check)) begin
      check_failures[check] = 0;
    end
    check_failures[check]++;
    if (first_failure == "") begin
      first_failure = {check, ": ", text};
    end
    if (failures <= MAX_REPORTS) begin
      $display("FAILURE %s: %s", check, text);
    end
  endfunction

  // seeded draws of the bench, apart from the tear itself
  int unsigned draw_state;

  function automatic int unsigned draw();
    draw_state = draw_state ^ (draw_state << 13);
    draw_state = draw_state ^ (draw_state >> 17);
    draw_state = draw_state ^ (draw_state << 5);
    return draw_state;
  endfunction

  // configuration as written and the sets that a COMMIT may load
  logic [31:0]         written [4:31];
  logic [SET_BITS-1:0] allowed [MAX_SETS];
  int                  allowed_count = 0;

  function automatic void written_defaults();
    for (int word = 4; word < 32; word++) begin
      written[word] = '0;
    end
    written[4] = 32'd16;
    written[5] = 32'd32;
    written[6] = 32'd8;
    written[7] = 32'd8;
    written[8] = 32'h40000000;
    written[9] = 32'd3;
  endfunction

  function automatic logic [SET_BITS-1:0] written_set();
    logic [TRIPS*32-1:0] delays;
    for (int r = 0; r < TRIPS * 2; r++) begin
      delays[r * 16 +: 16] = written[16 + r][15:0];
    end
    return {written[4][8:0], written[5][9:0], written[6][9:0], written[7][4:0], written[8], written[9][2:0], delays};
  endfunction

  function automatic void allow_set(logic [SET_BITS-1:0] set);
    for (int i = 0; i < allowed_count; i++) begin
      if (allowed[i] === set) begin
        return;
      end
    end
    if (allowed_count < MAX_SETS) begin
      allowed[allowed_count] = set;
      allowed_count++;
    end
  endfunction

  // values just before the assertion, for the checks at the tear edge
  int          tear_cycle = -1;
  bit          tear_done = 1'b0;
  logic [6:0]  before_set;
  logic [8:0]  before_occupancy;
  logic [8:0]  before_high_water;
  logic        before_release;
  logic [15:0] before_age;
  logic        before_status_take;
  logic [6:0]  before_status_mask;

  task automatic take_snapshot();
    before_set = {config_taken, status_set};
    before_occupancy = occupancy;
    before_high_water = high_water;
    before_release = staged_valid & trig_release;
    before_age = age;
    before_status_take = s_axil_awready === 1'b1 && s_axil_awvalid && s_axil_wvalid && s_axil_awaddr == ADDR_STATUS;
    before_status_mask = s_axil_wdata[6:0] & {7{s_axil_wstrb[0]}};
    reset_tear_pkg::snapshot = 1'b1;
  endtask

  // checks start when both resets of the start have ended
  bit checking = 1'b0;

  // records: each load of the output register is a whole record that the unfolder presented, once
  int presented [bit [127:0]];
  int presented_count = 0;
  int loaded_count = 0;
  bit load_seen = 1'b0;

  always @(negedge clk) begin
    if (checking && rec_valid === 1'b1) begin
      if ($isunknown(rec_data)) begin
        fail("records", $sformatf("the unfolder presented a record with unknown bits in clk cycle %0d", cycle));
      end else begin
        if (!presented.exists(rec_data)) begin
          presented[rec_data] = 0;
        end
        presented[rec_data]++;
        presented_count++;
      end
    end
  end

  always @(posedge aclk) begin
    if (checking && $isunknown(stream_load)) begin
      fail("records", $sformatf("the output register's load is unknown at aclk edge %0d", cycle));
    end
    load_seen = stream_load === 1'b1;
  end

  always @(negedge aclk) begin
    logic [127:0] record;
    if (checking && load_seen && m_axis_tvalid === 1'b1) begin
      record = {second_beat, m_axis_tdata};
      loaded_count++;
      if ($isunknown(record)) begin
        fail("records", $sformatf("u_stream output register loaded %h, with unknown bits, at clk cycle %0d",
                                  record, cycle));
      end else if (!presented.exists(record)) begin
        fail("records", $sformatf("u_stream output register loaded %h at clk cycle %0d, which the unfolder never presented",
                                  record, cycle));
      end else if (presented[record] == 0) begin
        fail("records", $sformatf("u_stream output register loaded %h a second time at clk cycle %0d", record, cycle));
      end else begin
        presented[record]--;
      end
    end
    load_seen = 1'b0;
  end

  // committed set: the defaults or a whole set that a COMMIT loaded
  function automatic string set_fields(logic [SET_BITS-1:0] value, logic [SET_BITS-1:0] nearest);
    string names [7] = '{"cfg_gate_len", "cfg_gate_count", "cfg_block_pulses", "cfg_gate_shift", "cfg_fit_if",
                         "cfg_unfold_na", "cfg_range_delay"};
    int widths [7] = '{9, 10, 10, 5, 32, 3, TRIPS * 32};
    int position = SET_BITS;
    string text = "";
    for (int f = 0; f < 7; f++) begin
      position -= widths[f];
      if (((value ^ nearest) >> position) & ((SET_BITS'(1) << widths[f]) - 1)) begin
        text = {text, (text == "") ? "" : ", ", $sformatf("%s %0h (nearest whole set %0h)", names[f],
                (value >> position) & ((SET_BITS'(1) << widths[f]) - 1),
                (nearest >> position) & ((SET_BITS'(1) << widths[f]) - 1))};
      end
    end
    return text;
  endfunction

  always @(negedge clk) begin
    int nearest;
    int nearest_bits;
    bit whole;
    if (checking) begin
      whole = 1'b0;
      nearest = 0;
      nearest_bits = SET_BITS + 1;
      for (int i = 0; i < allowed_count; i++) begin
        if (committed === allowed[i]) begin
          whole = 1'b1;
        end else if ($countones(committed ^ allowed[i]) < nearest_bits) begin
          nearest = i;
          nearest_bits = $countones(committed ^ allowed[i]);
        end
      end
      if (!whole) begin
        fail("committed set", $sformatf("u_regs committed set after clk edge %0d is no whole set: %s", cycle,
                                        set_fields(committed, allowed[nearest])));
      end
    end
  end

  // STATUS bits, counters, the high-water mark and the worst release latency
  logic [6:0]  last_status;
  logic [6:0]  last_set;
  logic        last_reset_n;
  logic [31:0] last_counts [4];
  logic [8:0]  last_high_water;
  logic [15:0] last_latency;
  bit          sampled = 1'b0;
  logic [6:0]  clear_masks [int];
  int          occupancy_cycle [$];
  logic [15:0] occupancy_value [$];
  int          age_cycle [$];
  logic [15:0] age_value [$];
  string       counter_names [4] = '{"u_skid.dropped_words", "u_skid.rejected_triggers", "u_stream.dropped_records",
                                     "u_ctrl.radials"};
  int          status_changes = 0;
  int          count_steps = 0;
  int          status_sets [7] = '{default: 0};
  int          counter_steps [4] = '{default: 0};

  // a STATUS write taken on an aclk edge clears on the next clk edge; the write at the tear edge may count
  always @(posedge aclk) begin
    if (s_axil_awready === 1'b1 && s_axil_awvalid === 1'b1 && s_axil_wvalid === 1'b1
        && s_axil_awaddr == ADDR_STATUS) begin
      clear_masks[cycle] = s_axil_wdata[6:0] & {7{s_axil_wstrb[0]}};
    end else if (cycle == tear_cycle && before_status_take) begin
      clear_masks[cycle] = before_status_mask;
    end
  end

  // the high-water mark and the worst latency may take a value that their input held at this edge or up to
  // WINDOW edges before, because the copies in front of them delay it by two edges
  function automatic bit held(int cycles [$], logic [15:0] values [$], logic [15:0] value, int edge_cycle);
    for (int i = 0; i < cycles.size(); i++) begin
      if (cycles[i] >= edge_cycle - WINDOW && cycles[i] <= edge_cycle && values[i] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Each clk edge is checked at the next one, from the values just before both. The edge before this one is
  // cycle - 1, and the tear edge is tear_cycle.
  always @(posedge clk) begin
    logic [6:0]  now_status;
    logic [31:0] now_counts [4];
    int          edge_cycle;
    bit          torn_edge;
    bit          in_reset;
    logic [6:0]  clears;

    now_status = {status6, status};
    now_counts = '{dropped_words, rejected_triggers, dropped_records, 32'(radials)};
    edge_cycle = cycle - 1;
    torn_edge = edge_cycle == tear_cycle;

    if (checking && sampled) begin
      in_reset = last_reset_n !== 1'b1 || rst_sync_n !== 1'b1;
      clears = clear_masks.exists(edge_cycle - 1) ? clear_masks[edge_cycle - 1] : 7'd0;
      for (int b = 0; b < 7; b++) begin
        if (now_status[b] !== last_status[b]) begin
          status_changes++;
        end
        if (now_status[b] === 1'b1 && last_status[b] === 1'b0) begin
          status_sets[b]++;
        end
        if ($isunknown(now_status[b])) begin
          fail("STATUS", $sformatf("u_regs STATUS bit %0d is unknown after clk edge %0d", b, edge_cycle));
        end else if (now_status[b] && !last_status[b] && last_set[b] !== 1'b1 && !(torn_edge && before_set[b])) begin
          fail("STATUS", $sformatf("u_regs STATUS bit %0d set at clk edge %0d with its set input low", b, edge_cycle));
        end else if (!now_status[b] && last_status[b] === 1'b1 && !in_reset && !clears[b]) begin
          fail("STATUS", $sformatf("u_regs STATUS bit %0d cleared at clk edge %0d by no STATUS write and no reset", b,
                                   edge_cycle));
        end
      end

      for (int c = 0; c < 4; c++) begin
        logic [31:0] step;
        step = (c == 3) ? 32'(16'(last_counts[c] + 1)) : last_counts[c] + 1;
        if (now_counts[c] !== last_counts[c]) begin
          count_steps++;
          counter_steps[c]++;
        end
        if ($isunknown(now_counts[c])) begin
          fail("counter", $sformatf("%s is unknown after clk edge %0d", counter_names[c], edge_cycle));
        end else if (now_counts[c] !== last_counts[c] && now_counts[c] !== step
                     && !(now_counts[c] == 0 && last_reset_n !== 1'b1)) begin
          fail("counter", $sformatf("%s went from %0d to %0d at clk edge %0d", counter_names[c], last_counts[c],
                                    now_counts[c], edge_cycle));
        end
      end

      if ($isunknown(high_water)) begin
        fail("high-water mark", $sformatf("u_skid.high_water is unknown after clk edge %0d", edge_cycle));
      end else if (high_water !== last_high_water && !(high_water == 0 && last_reset_n !== 1'b1)) begin
        if (!held(occupancy_cycle, occupancy_value, 16'(high_water), edge_cycle)) begin
          fail("high-water mark", $sformatf("u_skid.high_water went from %0d to %0d at clk edge %0d, a value that the occupancy did not hold",
                                            last_high_water, high_water, edge_cycle));
        end
      end

      if ($isunknown(latency_max)) begin
        fail("worst latency", $sformatf("u_fit.release_latency_max is unknown after clk edge %0d", edge_cycle));
      end else if (latency_max !== last_latency && !(latency_max == 0 && last_reset_n !== 1'b1)) begin
        if (!held(age_cycle, age_value, latency_max, edge_cycle)) begin
          fail("worst latency", $sformatf("u_fit.release_latency_max went from %0d to %0d at clk edge %0d, a value that no release held",
                                          last_latency, latency_max, edge_cycle));
        end
      end
    end

    // inputs of this edge; at the tear edge also those from before the assertion
    if (occupancy > high_water) begin
      occupancy_cycle.push_back(cycle);
      occupancy_value.push_back(16'(occupancy));
    end
    if (staged_valid === 1'b1 && trig_release === 1'b1) begin
      age_cycle.push_back(cycle);
      age_value.push_back(age);
    end
    if (cycle == tear_cycle) begin
      if (before_occupancy > before_high_water) begin
        occupancy_cycle.push_back(cycle);
        occupancy_value.push_back(16'(before_occupancy));
      end
      if (before_release) begin
        age_cycle.push_back(cycle);
        age_value.push_back(before_age);
      end
    end
    while (occupancy_cycle.size() > 0 && occupancy_cycle[0] < cycle - WINDOW) begin
      void'(occupancy_cycle.pop_front());
      void'(occupancy_value.pop_front());
    end
    while (age_cycle.size() > 0 && age_cycle[0] < cycle - WINDOW) begin
      void'(age_cycle.pop_front());
      void'(age_value.pop_front());
    end

    last_status = now_status;
    last_set = {config_taken, status_set};
    last_reset_n = rst_sync_n;
    last_counts = now_counts;
    last_high_water = high_water;
    last_latency = latency_max;
    sampled = 1'b1;
  end

  // stream sink: ready three aclk cycles in four, and held low from the 13th presented record until 22 more have
  // been presented, so that the FIFO fills and drops records
  logic [31:0] lfsr = 32'h1;
  int          stall_from = 13;
  int          stall_until = 35;

  always @(negedge aclk) begin
    if (aresetn) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      m_axis_tready = lfsr[1:0] != 2'b00 && !(presented_count >= stall_from && presented_count < stall_until);
    end
  end

  // input words from a testbench case: rx_valid, trig_pulse, trig_prf, sample and burst
  logic [91:0] stim [MAX_STIM];
  string       stim_file;
  int          stim_cycles;
  bit          stim_done = 1'b0;

  task automatic drive_inputs(input int entry);
    logic [91:0] word;
    word = (entry < stim_cycles) ? stim[entry] : '0;
    rx_valid = word[0];
    trig_pulse = word[1];
    trig_prf = word[2];
    rx_sample = word[63:8];
    rx_burst = word[91:64];
  endtask

  // register port, driven between aclk edges; a transfer stops where aresetn falls
  int writes = 0;
  int reads = 0;
  int commits = 0;
  int status_writes = 0;

  task automatic port_idle();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  task automatic wait_port();
    if (aresetn !== 1'b1) begin
      port_idle();
      wait (aresetn === 1'b1);
      repeat (4) @(posedge aclk);
    end
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    wait_port();
    @(negedge aclk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_wvalid = 1'b1;
    if (address == ADDR_COMMIT && data[0]) begin
      allow_set(written_set());
      commits++;
    end
    if (address == ADDR_STATUS) begin
      status_writes++;
    end
    do @(negedge aclk); while (aresetn === 1'b1 && s_axil_awready !== 1'b1);
    if (aresetn !== 1'b1) begin
      wait_port();
      return;
    end
    @(negedge aclk);
    if (aresetn !== 1'b1) begin
      wait_port();
      return;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    if (address[11:2] >= 4 && address[11:2] < 32) begin
      written[address[11:2]] = data;
    end
    s_axil_bready = 1'b1;
    while (aresetn === 1'b1 && s_axil_bvalid !== 1'b1) @(negedge aclk);
    @(negedge aclk);
    s_axil_bready = 1'b0;
    writes++;
    wait_port();
  endtask

  task automatic register_read(input logic [11:0] address);
    wait_port();
    @(negedge aclk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    while (aresetn === 1'b1 && s_axil_arready !== 1'b1) @(negedge aclk);
    if (aresetn === 1'b1) begin
      @(negedge aclk);
      s_axil_arvalid = 1'b0;
      s_axil_rready = 1'b1;
      while (aresetn === 1'b1 && s_axil_rvalid !== 1'b1) @(negedge aclk);
      @(negedge aclk);
      s_axil_rready = 1'b0;
      reads++;
    end
    wait_port();
  endtask

  // the case's configuration, then the second one
  logic [43:0] config_words [MAX_CONFIG];
  string       config_file;
  int          config_count;
  logic [31:0] case_gate_shift = 32'd8;
  logic [31:0] case_fit_if = 32'h40000000;

  task automatic write_config(input bit second);
    for (int i = 0; i < config_count; i++) begin
      if (config_words[i][43:32] != ADDR_COMMIT) begin
        register_write(config_words[i][43:32], config_words[i][31:0]);
      end
    end
    register_write(ADDR_GATE_SHIFT, case_gate_shift ^ (second ? 32'(SHIFT_FLIP) : 32'd0));
    register_write(ADDR_FIT_IF, case_fit_if ^ (second ? FIT_IF_FLIP : 32'd0));
    register_write(ADDR_COMMIT, 32'd1);
  endtask

  // The writes repeat in a fixed order: a new set and its COMMIT, a STATUS clear of every bit, and once two bits
  // from 1 to 5 are set (or one, after a while), a STATUS write that clears bit 0 alone.
  task automatic register_traffic();
    int step = 0;
    int waited;
    while (!stim_done) begin
      repeat (60) @(posedge aclk);
      case (step % 4)
        0: write_config(step % 8 == 0);
        1: register_write(ADDR_STATUS, 32'h7f);
        2: begin
          waited = 0;
          while ($countones(status[5:1]) < ((waited < 600) ? 2 : 1) && waited < 1600 && !stim_done) begin
            @(posedge aclk);
            waited++;
          end
          register_write(ADDR_STATUS, 32'h01);
        end
        3: register_read(ADDR_DROPPED_RECORDS);
      endcase
      step++;
    end
  endtask

  // trial points: the event at the tear edge of each kind, seen between the clock edges
  function automatic bit trial_event(string name);
    case (name)
      "record": return rec_valid === 1'b1 && stream_fill === 5'd0;
      "record_drop": return rec_valid === 1'b1 && stream_full === 1'b1;
      "reject": return reject === 1'b1;
      "high_water": return occupancy > high_water;
      "release": return staged_valid === 1'b1 && trig_release === 1'b1;
      "radial": return release_now === 1'b1 && final_next === 1'b1;
      "commit": return s_axil_awready === 1'b1 && s_axil_awvalid && s_axil_wvalid && s_axil_awaddr == ADDR_COMMIT
                       && s_axil_wdata[0];
      "status": return s_axil_awready === 1'b1 && s_axil_awvalid && s_axil_wvalid && s_axil_awaddr == ADDR_STATUS
                       && s_axil_wdata[6:0] == 7'h01;
      "stream": return stream_load === 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  string clk_kinds [6] = '{"record", "record_drop", "reject", "high_water", "release", "radial"};
  string aclk_kinds [3] = '{"commit", "status", "stream"};
  int    event_counts [string];
  real   assert_before;
  int    reset_length;

  // rst_n or aresetn alone, a little before the edge; the master's valids fall with aresetn
  task automatic tear(input bit clk_reset);
    #((clk_reset ? CLK_NS / 2.0 : CLK_NS) - 0.1 - assert_before - 0.001);
    take_snapshot();
    #0.001;
    if (clk_reset) begin
      rst_n = 1'b0;
    end else begin
      aresetn = 1'b0;
      port_idle();
      written_defaults();
      allow_set(written_set());
    end
    reset_tear_pkg::tearing = 1'b1;
    tear_cycle = cycle + 1;
    @(posedge clk);
    #1;
    reset_tear_pkg::tearing = 1'b0;
    reset_tear_pkg::snapshot = 1'b0;
    $display("TEAR %s %0.2f ns before clk edge %0d, STATUS %b: %0d registers and clock gates saw their input change, %0d took old bits (%0d bits)",
             clk_reset ? "rst_n" : "aresetn", assert_before, tear_cycle, {status6, status},
             reset_tear_pkg::changed_registers, reset_tear_pkg::torn_registers, reset_tear_pkg::torn_bits);
    tear_done = 1'b1;
    if (clk_reset) begin
      repeat (reset_length - 1) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
    end else begin
      repeat (reset_length - 1) @(posedge aclk);
      @(negedge aclk);
      aresetn = 1'b1;
    end
  endtask

  task automatic trial();
    int seen = 0;
    if (survey) begin
      fork
        while (!stim_done) begin
          @(negedge clk);
          #0.1;
          foreach (clk_kinds[k]) event_counts[clk_kinds[k]] += trial_event(clk_kinds[k]);
        end
        while (!stim_done) begin
          @(negedge aclk);
          #0.1;
          foreach (aclk_kinds[k]) event_counts[aclk_kinds[k]] += trial_event(aclk_kinds[k]);
        end
      join_none
    end else begin
      while (!stim_done) begin
        if (clk_kind) begin
          @(negedge clk);
        end else begin
          @(negedge aclk);
        end
        #0.1;
        if (trial_event(kind)) begin
          seen++;
          if (seen == event_index) begin
            tear(clk_kind);
            break;
          end
        end
      end
    end
  endtask

  task automatic stop(string verdict);
    $display("%s", verdict);
    if (verdict.substr(0, 14) != "RESET TEAR PASS") begin
      $error("reset tear check");
    end
    $finish;
  endtask

  task automatic finish_run();
    string name;
    string counts = "";
    string traffic;
    traffic = $sformatf("%0d cycles, %0d records presented, %0d loaded, %0d writes (%0d COMMIT, %0d STATUS), %0d reads, %0d STATUS changes, %0d counter steps",
                        cycle, presented_count, loaded_count, writes, commits, status_writes, reads, status_changes,
                        count_steps);
    name = survey ? "survey" : $sformatf("%s event %0d seed %0d", kind, event_index, seed);
    $display("torn %0d registers, %0d bits; %s", reset_tear_pkg::torn_registers, reset_tear_pkg::torn_bits, traffic);
    if (survey) begin
      string events = "";
      foreach (event_counts[kind_name]) events = {events, $sformatf(" %s=%0d", kind_name, event_counts[kind_name])};
      $display("EVENTS%s", events);
      events = "";
      foreach (counter_names[c]) events = {events, $sformatf(" %s=%0d", counter_names[c], counter_steps[c])};
      foreach (status_sets[b]) events = {events, $sformatf(" STATUS[%0d]=%0d", b, status_sets[b])};
      $display("STEPS%s", events);
    end
    if (failures > 0) begin
      foreach (check_failures[check]) begin
        counts = {counts, (counts == "") ? "" : ", ", $sformatf("%s %0d", check, check_failures[check])};
      end
      stop($sformatf("RESET TEAR FAIL %s: %s (failures: %s)", name, first_failure, counts));
    end else if (!survey && !tear_done) begin
      stop($sformatf("RESET TEAR FAIL %s: the run ended before its trial point", name));
    end else if (presented_count == 0 || loaded_count == 0 || commits < 2 || status_writes < 2) begin
      stop($sformatf("RESET TEAR FAIL %s: too little traffic, %s", name, traffic));
    end else begin
      stop($sformatf("RESET TEAR PASS %s: %s", name, traffic));
    end
  endtask

  initial begin
    if (!$value$plusargs("stim=%s", stim_file) || !$value$plusargs("stim_cycles=%d", stim_cycles)
        || stim_cycles < 1 || stim_cycles > MAX_STIM) begin
      stop("RESET TEAR FAIL: no stimulus given (+stim, +stim_cycles)");
    end
    if (!$value$plusargs("config=%s", config_file) || !$value$plusargs("config_count=%d", config_count)
        || config_count < 1 || config_count > MAX_CONFIG) begin
      stop("RESET TEAR FAIL: no configuration given (+config, +config_count)");
    end
    if (!$value$plusargs("kind=%s", kind)) begin
      stop("RESET TEAR FAIL: no kind given (+kind)");
    end
    survey = kind == "survey";
    clk_kind = 1'b0;
    foreach (clk_kinds[k]) clk_kind |= kind == clk_kinds[k];
    if (!survey) begin
      bit known;
      known = clk_kind;
      foreach (aclk_kinds[k]) known |= kind == aclk_kinds[k];
      if (!known || !$value$plusargs("event=%d", event_index) || event_index < 1
          || !$value$plusargs("seed=%d", seed)) begin
        stop($sformatf("RESET TEAR FAIL: kind %s, event %0d: no such trial (+kind, +event, +seed)", kind, event_index));
      end
    end
    foreach (clk_kinds[k]) event_counts[clk_kinds[k]] = 0;
    foreach (aclk_kinds[k]) event_counts[aclk_kinds[k]] = 0;
    $readmemh(stim_file, stim, 0, stim_cycles - 1);
    $readmemh(config_file, config_words, 0, config_count - 1);
    for (int i = 0; i < config_count; i++) begin
      if (config_words[i][43:32] == ADDR_GATE_SHIFT) begin
        case_gate_shift = config_words[i][31:0];
      end
      if (config_words[i][43:32] == ADDR_FIT_IF) begin
        case_fit_if = config_words[i][31:0];
      end
    end

    reset_tear_pkg::seed = seed;
    draw_state = 32'h2545f491 ^ (seed * 32'h9e3779b9);
    if (draw_state == 0) begin
      draw_state = 1;
    end
    assert_before = 0.2 + 3.6 * real'(draw() % 1000) / 1000.0;
    reset_length = RESET_CYCLES + int'(draw() % 4);
    written_defaults();
    allow_set(written_set());

    // both resets for the case's start
    repeat (START_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (4) @(posedge aclk);
    checking = 1'b1;

    write_config(1'b0);
    repeat (100) @(posedge clk);

    fork
      begin
        for (int entry = 0; entry < stim_cycles; entry++) begin
          @(negedge clk);
          drive_inputs(entry);
        end
        @(negedge clk);
        drive_inputs(MAX_STIM);
        stim_done = 1'b1;
      end
      register_traffic();
      trial();
    join_any
    wait (stim_done);
    repeat (DRAIN_CYCLES) @(posedge clk);
    finish_run();
  end

  // watchdog
  initial begin
    #(CLK_NS * (MAX_STIM + DRAIN_CYCLES + 20000));
    stop($sformatf("RESET TEAR FAIL %s event %0d seed %0d: watchdog", kind, event_index, seed));
  end

endmodule
