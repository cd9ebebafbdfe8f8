module rcp_stream_out (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_async_n,
  input  logic         rst_sync_n,
  input  logic         rec_valid,
  input  logic [127:0] rec_data,

  input  logic         aclk,
  input  logic         arst_async_n,
  input  logic         arst_sync_n,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  output logic [31:0]  dropped_records,
  output logic         drop_event
);

  logic [15:0][127:0] fifo;
  logic [4:0]         write_ptr;
  logic [4:0]         read_ptr;
  logic [4:0]         fill;
  logic               full;
  logic               write;
  logic               drop;

  // record stage
  // The unfolder's valid clears at once when rst_n is asserted, and its record only on a clock edge. This stage
  // takes both on every edge and has no asynchronous reset, so the FIFO only sees a whole record or none.
  logic         stage_valid;
  logic [127:0] stage_data;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= rec_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_data <= rec_data;
  end

  assign fill = write_ptr - read_ptr;
  assign full = fill[4];
  assign write = rst_sync_n & stage_valid & ~full;
  assign drop = rst_sync_n & stage_valid & full;

  // write side
  // Each entry has its own clock gate, open only in the cycle that writes the entry. The storage has no reset
  // because the read side takes an entry only after the write pointer has passed it.
  logic [15:0] entry_write;
  logic [15:0] entry_clk;

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic [127:0] word;

    assign entry_write[entry] = write & (write_ptr[3:0] == 4'(entry));

    rcp_clock_gate u_clock_gate (
      .clk(clk),
      .enable(entry_write[entry]),
      .scan_en(scan_en),
      .gated_clk(entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      if (entry_write[entry]) begin
        word <= stage_data;
      end
    end

    assign fifo[entry] = word;
  end

  // A reset of one side alone moves its own pointer onto the other side's. With both sides in reset
  // each pointer goes to zero, so the two cannot trade values.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_ptr <= arst_sync_n ? read_ptr : 5'd0;
    end else if (write) begin
      write_ptr <= write_ptr + 5'd1;
    end
  end

  logic count_clk;

  rcp_clock_gate u_count_gate (
    .clk(clk),
    .enable(~rst_sync_n | drop),
    .scan_en(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_sync_n) begin
      dropped_records <= '0;
    end else if (drop && dropped_records != '1) begin
      dropped_records <= dropped_records + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      drop_event <= 1'b0;
    end else begin
      drop_event <= drop;
    end
  end

  // read side
  // The load decision uses copies of the output valid and last on the synchronous reset, so the read pointer
  // never samples the output register's asynchronous clear.
  logic         load;
  logic [127:0] head;
  logic [63:0]  second_beat;
  logic         out_busy;
  logic         out_last;

  assign head = fifo[read_ptr[3:0]];
  assign load = (read_ptr != write_ptr) && (!out_busy || (m_axis_tready && out_last));

  always_ff @(posedge aclk) begin
    if (!arst_sync_n) begin
      read_ptr <= rst_sync_n ? write_ptr : 5'd0;
    end else if (load) begin
      read_ptr <= read_ptr + 5'd1;
    end
  end

  always_ff @(posedge aclk) begin
    if (!arst_sync_n) begin
      out_busy <= 1'b0;
      out_last <= 1'b0;
    end else if (load) begin
      out_busy <= 1'b1;
      out_last <= 1'b0;
    end else if (out_busy && m_axis_tready) begin
      out_busy <= ~out_last;
      out_last <= ~out_last;
    end
  end

  // output record register
  always_ff @(posedge aclk or negedge arst_async_n) begin
    if (!arst_async_n) begin
      m_axis_tdata <= '0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      second_beat <= '0;
    end else if (load) begin
      m_axis_tdata <= head[63:0];
      m_axis_tvalid <= 1'b1;
      m_axis_tlast <= 1'b0;
      second_beat <= head[127:64];
    end else if (m_axis_tvalid && m_axis_tready) begin
      if (m_axis_tlast) begin
        m_axis_tvalid <= 1'b0;
        m_axis_tlast <= 1'b0;
      end else begin
        m_axis_tdata <= second_beat;
        m_axis_tlast <= 1'b1;
      end
    end
  end

endmodule
