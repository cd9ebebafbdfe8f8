module rcp_regs #(
  parameter int TRIPS = 2
) (
  input  logic                  aclk,
  input  logic                  arst_async_n,
  input  logic                  arst_sync_n,
  input  logic                  clk,
  input  logic                  rst_async_n,
  input  logic                  rst_sync_n,

  input  logic [11:0]           s_axil_awaddr,
  input  logic                  s_axil_awvalid,
  output logic                  s_axil_awready,
  input  logic [31:0]           s_axil_wdata,
  input  logic [3:0]            s_axil_wstrb,
  input  logic                  s_axil_wvalid,
  output logic                  s_axil_wready,
  output logic [1:0]            s_axil_bresp,
  output logic                  s_axil_bvalid,
  input  logic                  s_axil_bready,
  input  logic [11:0]           s_axil_araddr,
  input  logic                  s_axil_arvalid,
  output logic                  s_axil_arready,
  output logic [31:0]           s_axil_rdata,
  output logic [1:0]            s_axil_rresp,
  output logic                  s_axil_rvalid,
  input  logic                  s_axil_rready,

  output logic [8:0]            cfg_gate_len,
  output logic [9:0]            cfg_gate_count,
  output logic [9:0]            cfg_block_pulses,
  output logic [4:0]            cfg_gate_shift,
  output logic [31:0]           cfg_fit_if,
  output logic [2:0]            cfg_unfold_na,
  output logic [TRIPS*32-1:0]   cfg_range_delay,

  input  logic [31:0]           dropped_words,
  input  logic [31:0]           rejected_triggers,
  input  logic [31:0]           dropped_records,
  input  logic [8:0]            skid_high_water,
  input  logic [15:0]           release_latency,
  input  logic [15:0]           radials,
  input  logic                  short_block_event,
  input  logic                  long_block_event,
  input  logic                  short_pulse_event,
  input  logic                  drop_word_event,
  input  logic                  reject_event,
  input  logic                  drop_record_event,
  input  logic                  block_load
);

  // ID: bits 7:4 hold the metal revision, 0 in releases 1.0 and 1.1, 1 from release 1.2
  localparam logic [3:0] METAL_REVISION = 4'd1;
  localparam logic [31:0] BLOCK_ID = 32'h52435000 + 32'(METAL_REVISION) * 32'h10 + 32'(TRIPS);

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_GATE_LEN = 10'h004;
  localparam logic [9:0] ADDR_GATE_COUNT = 10'h005;
  localparam logic [9:0] ADDR_BLOCK_PULSES = 10'h006;
  localparam logic [9:0] ADDR_GATE_SHIFT = 10'h007;
  localparam logic [9:0] ADDR_FIT_IF = 10'h008;
  localparam logic [9:0] ADDR_UNFOLD = 10'h009;
  localparam logic [9:0] ADDR_COMMIT = 10'h00A;
  localparam logic [9:0] ADDR_RANGE_DELAY = 10'h010;
  localparam logic [9:0] ADDR_STATUS = 10'h040;
  localparam logic [9:0] ADDR_DROPPED_WORDS = 10'h041;
  localparam logic [9:0] ADDR_REJECTED_TRIGGERS = 10'h042;
  localparam logic [9:0] ADDR_DROPPED_RECORDS = 10'h043;
  localparam logic [9:0] ADDR_SKID_HIGH_WATER = 10'h044;
  localparam logic [9:0] ADDR_RELEASE_LATENCY = 10'h045;
  localparam logic [9:0] ADDR_RADIALS = 10'h046;

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] result;
    for (int b = 0; b < 4; b++) begin
      result[8 * b +: 8] = strobe[b] ? data[8 * b +: 8] : old[8 * b +: 8];
    end
    return result;
  endfunction

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // write channel
  logic       write_take;
  logic [9:0] write_word;

  assign write_take = s_axil_awready & s_axil_awvalid & s_axil_wvalid;
  assign write_word = s_axil_awaddr[11:2];

  always_ff @(posedge aclk or negedge arst_async_n) begin
    if (!arst_async_n) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      if (s_axil_awready) begin
        s_axil_awready <= 1'b0;
        s_axil_wready <= 1'b0;
      end else if (s_axil_awvalid && s_axil_wvalid && !s_axil_bvalid) begin
        s_axil_awready <= 1'b1;
        s_axil_wready <= 1'b1;
      end
      if (write_take) begin
        s_axil_bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  // configuration registers as written
  logic [8:0]               gate_len;
  logic [9:0]               gate_count;
  logic [9:0]               block_pulses;
  logic [4:0]               gate_shift;
  logic [31:0]              fit_if;
  logic [2:0]               unfold_na;
  logic [TRIPS*2-1:0][15:0] range_delay;

  always_ff @(posedge aclk) begin
    if (!arst_sync_n) begin
      gate_len <= 9'd16;
      gate_count <= 10'd32;
      block_pulses <= 10'd8;
      gate_shift <= 5'd8;
      fit_if <= 32'h40000000;
      unfold_na <= 3'd3;
      range_delay <= '0;
    end else if (write_take) begin
      case (write_word)
        ADDR_GATE_LEN: gate_len <= 9'(merge(32'(gate_len), s_axil_wdata, s_axil_wstrb));
        ADDR_GATE_COUNT: gate_count <= 10'(merge(32'(gate_count), s_axil_wdata, s_axil_wstrb));
        ADDR_BLOCK_PULSES: block_pulses <= 10'(merge(32'(block_pulses), s_axil_wdata, s_axil_wstrb));
        ADDR_GATE_SHIFT: gate_shift <= 5'(merge(32'(gate_shift), s_axil_wdata, s_axil_wstrb));
        ADDR_FIT_IF: fit_if <= merge(fit_if, s_axil_wdata, s_axil_wstrb);
        ADDR_UNFOLD: unfold_na <= 3'(merge(32'(unfold_na), s_axil_wdata, s_axil_wstrb));
        default: begin
          for (int r = 0; r < TRIPS * 2; r++) begin
            if (write_word == ADDR_RANGE_DELAY + 10'(r)) begin
              range_delay[r] <= 16'(merge(32'(range_delay[r]), s_axil_wdata, s_axil_wstrb));
            end
          end
        end
      endcase
    end
  end

  // committed set, the only configuration that the clk domain reads
  // Two banks: the one in use, and one that follows the written set one aclk edge after each write. A COMMIT flips
  // one select register, so a reset asserted at the COMMIT's edge leaves the old set or the new one, never a mix.
  localparam int SET_BITS = 9 + 10 + 10 + 5 + 32 + 3 + TRIPS * 32;
  localparam logic [SET_BITS-1:0] DEFAULT_SET = {9'd16, 10'd32, 10'd8, 5'd8, 32'h40000000, 3'd3, {(TRIPS * 32){1'b0}}};

  logic                     commit_take;
  logic [SET_BITS-1:0]      written_set;
  logic [1:0][SET_BITS-1:0] committed_bank;
  logic                     commit_select;
  logic                     bank_refresh;

  assign commit_take = write_take & (write_word == ADDR_COMMIT) & s_axil_wstrb[0] & s_axil_wdata[0];
  assign written_set = {gate_len, gate_count, block_pulses, gate_shift, fit_if, unfold_na, range_delay};

  always_ff @(posedge aclk) begin
    if (!arst_sync_n) begin
      committed_bank <= {DEFAULT_SET, DEFAULT_SET};
      commit_select <= 1'b0;
      bank_refresh <= 1'b0;
    end else begin
      if (bank_refresh) begin
        committed_bank[~commit_select] <= written_set;
      end
      commit_select <= commit_select ^ commit_take;
      bank_refresh <= write_take;
    end
  end

  assign {cfg_gate_len, cfg_gate_count, cfg_block_pulses, cfg_gate_shift, cfg_fit_if, cfg_unfold_na,
          cfg_range_delay} = committed_bank[commit_select];

  // status clear request, toggled on each STATUS write
  // The mask is loaded when the port raises its ready, one edge before the toggle, so that the toggle alone
  // decides whether a write at the assertion of aresetn clears anything.
  logic       clear_toggle;
  logic [6:0] clear_mask;
  logic       write_offer;

  assign write_offer = ~s_axil_awready & s_axil_awvalid & s_axil_wvalid & ~s_axil_bvalid;

  always_ff @(posedge aclk) begin
    if (!arst_sync_n) begin
      clear_toggle <= 1'b0;
      clear_mask <= '0;
    end else begin
      if (write_take && write_word == ADDR_STATUS) begin
        clear_toggle <= ~clear_toggle;
      end
      if (write_offer && write_word == ADDR_STATUS) begin
        clear_mask <= s_axil_wdata[6:0] & {7{s_axil_wstrb[0]}};
      end
    end
  end

  // sticky status bits in the clk domain
  // The toggle detectors load their toggles in reset, so a clear written before rst_n ends is void.
  logic [5:0] status;
  logic [5:0] status_set;
  logic       clear_seen;
  logic       clear_pulse;
  logic       select_seen;
  logic       commit_pulse;

  assign status_set = {drop_record_event, reject_event, drop_word_event, short_pulse_event, long_block_event,
                       short_block_event};
  assign clear_pulse = clear_toggle ^ clear_seen;
  assign commit_pulse = commit_select ^ select_seen;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      status <= '0;
      clear_seen <= clear_toggle;
      select_seen <= commit_select;
    end else begin
      status <= (status & ~(clear_mask[5:0] & {6{clear_pulse}})) | status_set;
      clear_seen <= clear_toggle;
      select_seen <= commit_select;
    end
  end

  // STATUS bit 6, new configuration in use: set in the cycle in which block_load copies into the block set a
  // committed set that a COMMIT loaded, or aresetn returned to its reset values, after the previous copy, and in the
  // cycle of the first copy after rst_n. commit_pulse is high in the clk cycle after the aclk edge that flips the
  // select, when the committed set holds the new values.
  logic config_waiting_n;
  logic config_waiting;
  logic config_taken;
  logic status6;

  assign config_waiting = ~config_waiting_n;
  assign config_taken = block_load & (commit_pulse | config_waiting);

  // low while a committed set waits for its block: after rst_n, while aresetn holds the committed set in reset,
  // and from a COMMIT until the next block_load
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      config_waiting_n <= 1'b0;
    end else begin
      config_waiting_n <= arst_sync_n & ~((commit_pulse | config_waiting) & ~block_load);
    end
  end

  // The aclk domain reads bit 6, so it is cleared by the synchronous reset, which changes only after a clk edge.
  // A set in the cycle of a clearing write wins, as for bits 0 to 5.
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      status6 <= 1'b0;
    end else begin
      status6 <= config_taken | (status6 & ~(clear_mask[6] & clear_pulse));
    end
  end

  // read channel
  logic [31:0] read_value;
  logic [9:0]  read_word;

  assign read_word = s_axil_araddr[11:2];

  always_comb begin
    case (read_word)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_GATE_LEN: read_value = 32'(gate_len);
      ADDR_GATE_COUNT: read_value = 32'(gate_count);
      ADDR_BLOCK_PULSES: read_value = 32'(block_pulses);
      ADDR_GATE_SHIFT: read_value = 32'(gate_shift);
      ADDR_FIT_IF: read_value = fit_if;
      ADDR_UNFOLD: read_value = 32'(unfold_na);
      ADDR_STATUS: read_value = 32'({status6, status});
      ADDR_DROPPED_WORDS: read_value = dropped_words;
      ADDR_REJECTED_TRIGGERS: read_value = rejected_triggers;
      ADDR_DROPPED_RECORDS: read_value = dropped_records;
      ADDR_SKID_HIGH_WATER: read_value = 32'(skid_high_water);
      ADDR_RELEASE_LATENCY: read_value = 32'(release_latency);
      ADDR_RADIALS: read_value = 32'(radials);
      default: begin
        read_value = '0;
        for (int r = 0; r < TRIPS * 2; r++) begin
          if (read_word == ADDR_RANGE_DELAY + 10'(r)) begin
            read_value = 32'(range_delay[r]);
          end
        end
      end
    endcase
  end

  always_ff @(posedge aclk or negedge arst_async_n) begin
    if (!arst_async_n) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rdata <= '0;
    end else if (s_axil_arready && s_axil_arvalid) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b1;
      s_axil_rdata <= read_value;
    end else if (s_axil_rvalid) begin
      if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
        s_axil_arready <= 1'b1;
      end
    end else begin
      s_axil_arready <= 1'b1;
    end
  end

endmodule
