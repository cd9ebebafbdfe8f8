module rcp_lane_ctrl #(
  parameter int TRIPS = 2
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  rst_async_n,
  input  logic                  rst_sync_n,

  input  logic                  lane_advance,
  input  logic                  head_trig,
  input  logic                  head_prf,
  input  logic [31:0]           staged_freq,
  input  logic                  block_load,

  input  logic [8:0]            cfg_gate_len,
  input  logic [9:0]            cfg_gate_count,
  input  logic [9:0]            cfg_block_pulses,
  input  logic [4:0]            cfg_gate_shift,
  input  logic [2:0]            cfg_unfold_na,
  input  logic [TRIPS*32-1:0]   cfg_range_delay,

  output logic [31:0]           nco_freq,

  output logic [8:0]            gate_len,
  output logic [9:0]            gate_count,
  output logic [4:0]            gate_shift,
  output logic [TRIPS*32-1:0]   range_delay,

  output logic                  pulse_processed,
  output logic [10:0]           pulse_index,
  output logic [9:0]            block_pulses,
  output logic [15:0]           pulse_radial,
  output logic                  pulse_clear,
  output logic [2:0]            unfold_na,
  output logic                  pulse_prf,

  output logic                  short_block_event,
  output logic                  long_block_event,
  output logic [15:0]           radials
);

  logic        release_now;
  logic        seen;
  logic        proc;
  logic        current_prf;
  logic [10:0] index;
  logic        discard_pending;
  logic [31:0] freq;

  assign release_now = lane_advance & head_trig;

  // frequency word, reloaded at the first release and at block starts
  logic new_freq;

  assign new_freq = ~seen | (head_prf != current_prf);
  assign nco_freq = (head_trig & new_freq) ? staged_freq : freq;

  // block set, the committed set copied at the acceptance of a trigger that can start a block
  logic [8:0]           next_gate_len;
  logic [9:0]           next_gate_count;
  logic [9:0]           next_block_pulses;
  logic [4:0]           next_gate_shift;
  logic [2:0]           next_unfold_na;
  logic [TRIPS*32-1:0]  next_range_delay;
  logic                 block_clk;

  rcp_clock_gate u_block_gate (
    .clk(clk),
    .enable(block_load),
    .scan_en(scan_en),
    .gated_clk(block_clk)
  );

  always_ff @(posedge block_clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      next_gate_len <= 9'd16;
      next_gate_count <= 10'd32;
      next_block_pulses <= 10'd8;
      next_gate_shift <= 5'd8;
      next_unfold_na <= 3'd3;
      next_range_delay <= '0;
    end else if (block_load) begin
      next_gate_len <= cfg_gate_len;
      next_gate_count <= cfg_gate_count;
      next_block_pulses <= cfg_block_pulses;
      next_gate_shift <= cfg_gate_shift;
      next_unfold_na <= cfg_unfold_na;
      next_range_delay <= cfg_range_delay;
    end
  end

  // gate layout change, registered because the block set settles long before its release
  logic layout_change;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      layout_change <= 1'b0;
    end else begin
      layout_change <= (next_gate_len != gate_len) | (next_gate_count != gate_count)
                       | (next_range_delay != range_delay);
    end
  end

  // block decision at a release
  logic        block_start;
  logic [10:0] limit;
  logic [10:0] index_step;
  logic [10:0] index_next;
  logic [10:0] pulses_next;
  logic        short_block;
  logic        long_block;
  logic        layout_clear;
  logic        processed_next;
  logic        final_next;

  assign block_start = seen & (head_prf != current_prf);
  assign limit = {1'b0, block_pulses} + 11'd1;
  assign index_step = (index >= limit) ? limit : index + 11'd1;
  assign short_block = block_start & proc & (index < {1'b0, block_pulses});
  assign long_block = seen & ~block_start & proc & (index_step == limit) & (index != limit);
  assign layout_clear = block_start & layout_change;

  always_comb begin
    if (block_start) begin
      index_next = 11'd1;
      pulses_next = {1'b0, next_block_pulses};
    end else if (seen & proc) begin
      index_next = index_step;
      pulses_next = {1'b0, block_pulses};
    end else begin
      index_next = index;
      pulses_next = {1'b0, block_pulses};
    end
  end

  assign processed_next = (block_start | (seen & proc)) & (index_next <= pulses_next);
  assign final_next = processed_next & (index_next == pulses_next);

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      seen <= 1'b0;
      proc <= 1'b0;
      current_prf <= 1'b0;
      index <= '0;
      discard_pending <= 1'b0;
      freq <= '0;
      short_block_event <= 1'b0;
      long_block_event <= 1'b0;
    end else begin
      short_block_event <= release_now & short_block;
      long_block_event <= release_now & long_block;
      if (release_now) begin
        seen <= 1'b1;
        current_prf <= head_prf;
        freq <= nco_freq;
        index <= index_next;
        if (block_start) begin
          proc <= 1'b1;
        end
        if (final_next) begin
          discard_pending <= 1'b0;
        end else if (short_block | long_block | layout_clear) begin
          discard_pending <= 1'b1;
        end
      end
    end
  end

  // configuration shadows
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      gate_len <= 9'd16;
      gate_count <= 10'd32;
      block_pulses <= 10'd8;
      gate_shift <= 5'd8;
      unfold_na <= 3'd3;
      range_delay <= '0;
    end else if (release_now & block_start) begin
      gate_len <= next_gate_len;
      gate_count <= next_gate_count;
      block_pulses <= next_block_pulses;
      gate_shift <= next_gate_shift;
      unfold_na <= next_unfold_na;
      range_delay <= next_range_delay;
    end
  end

  // pulse descriptor
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      pulse_processed <= 1'b0;
      pulse_index <= '0;
      pulse_radial <= '0;
      pulse_clear <= 1'b0;
      pulse_prf <= 1'b0;
    end else if (release_now) begin
      pulse_processed <= processed_next;
      pulse_index <= index_next;
      pulse_radial <= radials;
      pulse_clear <= discard_pending | short_block | long_block | layout_clear;
      pulse_prf <= head_prf;
    end
  end

  // radial count, read from the aclk domain
  // It counts a registered event, so that rst_n never tears it.
  logic radial_step;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      radial_step <= 1'b0;
      radials <= '0;
    end else begin
      radial_step <= release_now & final_next;
      if (radial_step) begin
        radials <= radials + 16'd1;
      end
    end
  end

endmodule
