module rcp_skid (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_async_n,
  input  logic        rst_sync_n,

  input  logic        rx_valid,
  input  logic [55:0] rx_sample,
  input  logic [27:0] rx_burst,
  input  logic        trig_pulse,
  input  logic        trig_prf,

  input  logic        fit_idle,
  input  logic        staged_valid,
  input  logic [1:0]  staged_tag,
  output logic        in_valid,
  output logic [27:0] in_burst,
  output logic        in_prf,
  output logic        trig_accept,
  output logic [1:0]  trig_tag,

  output logic        lane_advance,
  output logic [55:0] head_word,
  output logic        head_trig,
  output logic        head_prf,
  output logic [1:0]  head_tag,

  output logic [31:0] dropped_words,
  output logic [31:0] rejected_triggers,
  output logic [8:0]  high_water,
  output logic        drop_event,
  output logic        reject_event
);

  // three words read ahead cover the two-cycle read, so the lanes see no bubble
  localparam int PREFETCH_DEPTH = 3;

  // input register
  logic [55:0] in_sample;
  logic        in_trig;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      in_valid <= 1'b0;
      in_sample <= '0;
      in_burst <= '0;
      in_trig <= 1'b0;
      in_prf <= 1'b0;
    end else begin
      in_valid <= rx_valid;
      in_sample <= rx_sample;
      in_burst <= rx_burst;
      in_trig <= trig_pulse;
      in_prf <= trig_prf;
    end
  end

  // occupancy and acceptance
  logic [8:0] occupancy;
  logic       full;
  logic       accept;
  logic       drop;
  logic       reject;

  assign full = occupancy[8];
  assign accept = in_valid & ~full;
  assign drop = in_valid & full;
  assign trig_accept = accept & in_trig & fit_idle;
  assign reject = accept & in_trig & ~fit_idle;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + 9'(accept) - 9'(lane_advance);
    end
  end

  // pulse tag and flag of the last accepted trigger
  logic [1:0] tag;
  logic       last_prf;
  logic       entry_prf;

  assign trig_tag = tag + 2'd1;
  assign entry_prf = trig_accept ? in_prf : last_prf;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      tag <= '0;
      last_prf <= 1'b0;
    end else if (trig_accept) begin
      tag <= trig_tag;
      last_prf <= in_prf;
    end
  end

  // buffer write
  logic [8:0]  write_ptr;
  logic [63:0] write_entry;

  assign write_entry = {4'd0, trig_accept ? trig_tag : tag, entry_prf, trig_accept, in_sample};

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      write_ptr <= '0;
    end else if (accept) begin
      write_ptr <= write_ptr + 9'd1;
    end
  end

  // buffer read
  logic [8:0]  read_ptr;
  logic [1:0]  prefetch_count;
  logic        read_issue;
  logic        read_pending;
  logic        read_landed;

  assign read_issue = (read_ptr != write_ptr) && (prefetch_count < 2'(PREFETCH_DEPTH));

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      read_ptr <= '0;
      prefetch_count <= '0;
      read_pending <= 1'b0;
      read_landed <= 1'b0;
    end else begin
      if (read_issue) begin
        read_ptr <= read_ptr + 9'd1;
      end
      prefetch_count <= prefetch_count + 2'(read_issue) - 2'(lane_advance);
      read_pending <= read_issue;
      read_landed <= read_pending;
    end
  end

  // skid buffer memories
  logic [63:0] ram_rdata;

  rcp_sram_2p_256x32 u_ram_lo (
    .clk(clk),
    .write(accept),
    .write_addr(write_ptr[7:0]),
    .wdata(write_entry[31:0]),
    .read(read_issue),
    .read_addr(read_ptr[7:0]),
    .rdata(ram_rdata[31:0])
  );

  rcp_sram_2p_256x32 u_ram_hi (
    .clk(clk),
    .write(accept),
    .write_addr(write_ptr[7:0]),
    .wdata(write_entry[63:32]),
    .read(read_issue),
    .read_addr(read_ptr[7:0]),
    .rdata(ram_rdata[63:32])
  );

  // read data capture, loaded every cycle with no logic in front
  logic [59:0] ram_word;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      ram_word <= '0;
    end else begin
      ram_word <= ram_rdata[59:0];
    end
  end

  // prefetch queue, entry 0 oldest
  logic [59:0] queue [PREFETCH_DEPTH];
  logic [1:0]  queue_count;
  logic [59:0] head_entry;
  logic        head_ready;
  logic        queue_pop;
  logic [1:0]  queue_base;

  assign head_ready = (queue_count != 2'd0) | read_landed;
  assign head_entry = (queue_count != 2'd0) ? queue[0] : ram_word;
  assign queue_pop = lane_advance & (queue_count != 2'd0);
  assign queue_base = queue_count - 2'(queue_pop);

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      queue_count <= '0;
      for (int slot = 0; slot < PREFETCH_DEPTH; slot++) begin
        queue[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < PREFETCH_DEPTH; slot++) begin
        if (read_landed && !(lane_advance && queue_count == 2'd0) && 2'(slot) == queue_base) begin
          queue[slot] <= ram_word;
        end else if (queue_pop && slot < PREFETCH_DEPTH - 1) begin
          queue[slot] <= queue[slot + 1];
        end
      end
      queue_count <= queue_base + 2'(read_landed && !(lane_advance && queue_count == 2'd0));
    end
  end

  // head word and advance
  // The advance is decided from registers alone, because it enables every lane
  // register across the die within one cycle.
  assign head_word = head_entry[55:0];
  assign head_trig = head_entry[56];
  assign head_prf = head_entry[57];
  assign head_tag = head_entry[59:58];

  assign lane_advance = head_ready & (~head_trig | (staged_valid & (staged_tag == head_tag)));

  // status counters, read from the aclk domain
  // They count registered events and follow the occupancy through two stages. The first stage's valid clears at
  // once when rst_n is asserted, its value only on a clock edge, so the counters never take a value that is
  // changing under the asynchronous reset.
  logic       occupancy_live;
  logic [8:0] occupancy_seen;
  logic       occupancy_valid;
  logic [8:0] occupancy_held;
  logic       high_water_rise;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      occupancy_live <= 1'b0;
    end else begin
      occupancy_live <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    occupancy_seen <= occupancy;
    occupancy_held <= occupancy_seen;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      occupancy_valid <= 1'b0;
      drop_event <= 1'b0;
      reject_event <= 1'b0;
    end else begin
      occupancy_valid <= occupancy_live;
      drop_event <= drop;
      reject_event <= reject;
    end
  end

  assign high_water_rise = occupancy_valid & (occupancy_held > high_water);

  logic status_clk;

  rcp_clock_gate u_status_gate (
    .clk(clk),
    .enable(~rst_sync_n | drop_event | reject_event | high_water_rise),
    .scan_en(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!rst_sync_n) begin
      dropped_words <= '0;
      rejected_triggers <= '0;
      high_water <= '0;
    end else begin
      if (drop_event && dropped_words != '1) begin
        dropped_words <= dropped_words + 32'd1;
      end
      if (reject_event && rejected_triggers != '1) begin
        rejected_triggers <= rejected_triggers + 32'd1;
      end
      if (high_water_rise) begin
        high_water <= occupancy_held;
      end
    end
  end

endmodule
