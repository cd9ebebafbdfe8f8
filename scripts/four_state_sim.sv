`timescale 1ns/1ps

// the level's top, which four_state_sim.py names; both levels have the same ports
`ifndef FOUR_STATE_TOP
`define FOUR_STATE_TOP sagato_rcp
`endif

module four_state_sim;

  localparam real CLK_NS = 8.0;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 200;
  localparam int DRAIN_CYCLES = 2000;
  localparam int MAX_STIM = 32768;
  localparam int MAX_REPORTS = 20;

  // ports; functional inputs are unknown until the clk reset ends
  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        aresetn = 1'b0;
  logic        rx_valid = 1'bx;
  logic [55:0] rx_sample = 'x;
  logic [27:0] rx_burst = 'x;
  logic        trig_pulse = 1'bx;
  logic        trig_prf = 1'bx;
  logic [23:0] afc_word;
  logic        afc_update;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'bx;
  logic [11:0] s_axil_awaddr = 'x;
  logic        s_axil_awvalid = 1'bx;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = 'x;
  logic [3:0]  s_axil_wstrb = 'x;
  logic        s_axil_wvalid = 1'bx;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'bx;
  logic [11:0] s_axil_araddr = 'x;
  logic        s_axil_arvalid = 1'bx;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'bx;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = 'x;
  logic [15:0] scan_out;

  `FOUR_STATE_TOP dut (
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

  // unknown control outputs once both resets have ended
  bit checking = 1'b0;
  int unknowns = 0;

  function automatic void look(string name, logic [31:0] value, int width);
    logic [31:0] used;
    used = value & 32'((64'd1 << width) - 1);
    if ($isunknown(used)) begin
      unknowns++;
      if (unknowns <= MAX_REPORTS) begin
        $display("UNKNOWN cycle %0d: %s = %0b", cycle, name, used);
      end
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      look("afc_update", afc_update, 1);
      look("afc_word", afc_word, 24);
      look("m_axis_tvalid", m_axis_tvalid, 1);
      look("m_axis_tlast", m_axis_tlast, 1);
      look("s_axil_awready", s_axil_awready, 1);
      look("s_axil_wready", s_axil_wready, 1);
      look("s_axil_bvalid", s_axil_bvalid, 1);
      look("s_axil_bresp", s_axil_bresp, 2);
      look("s_axil_arready", s_axil_arready, 1);
      look("s_axil_rvalid", s_axil_rvalid, 1);
      look("s_axil_rresp", s_axil_rresp, 2);
    end
  end

  // traffic seen, so that a quiet run is not taken for a clean one
  int afc_updates = 0;
  int beats = 0;
  int records = 0;
  int writes = 0;
  int reads = 0;

  always @(negedge clk) begin
    if (checking && afc_update === 1'b1) begin
      afc_updates++;
    end
  end

  // stream sink, ready three aclk cycles in four
  logic [31:0] lfsr = 32'h1;

  always @(negedge aclk) begin
    if (checking && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      beats++;
      if (m_axis_tlast === 1'b1) begin
        records++;
      end
    end
    if (aresetn) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      m_axis_tready = lfsr[1:0] != 2'b00;
    end
  end

  // register port, driven between aclk edges
  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge aclk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_wvalid = 1'b1;
    while (s_axil_awready !== 1'b1) @(negedge aclk);
    @(negedge aclk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    while (s_axil_bvalid !== 1'b1) @(negedge aclk);
    @(negedge aclk);
    s_axil_bready = 1'b0;
    writes++;
  endtask

  task automatic register_read(input logic [11:0] address);
    @(negedge aclk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    while (s_axil_arready !== 1'b1) @(negedge aclk);
    @(negedge aclk);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    while (s_axil_rvalid !== 1'b1) @(negedge aclk);
    @(negedge aclk);
    s_axil_rready = 1'b0;
    reads++;
  endtask

  // input words from a testbench case: rx_valid, trig_pulse, trig_prf, sample and burst
  logic [91:0] stim [MAX_STIM];
  string       stim_file;
  int          stim_cycles;

  task automatic drive_inputs(input int entry);
    logic [91:0] word;
    word = (entry < stim_cycles) ? stim[entry] : '0;
    rx_valid = word[0];
    trig_pulse = word[1];
    trig_prf = word[2];
    rx_sample = word[63:8];
    rx_burst = word[91:64];
  endtask

  task automatic finish_run(string reason);
    if (reason != "") begin
      $display("FOUR STATE FAIL %s", reason);
      $error("four-state check");
    end else if (unknowns > 0) begin
      $display("FOUR STATE FAIL %0d unknown control outputs", unknowns);
      $error("four-state check");
    end else if (afc_updates == 0 || records == 0 || writes == 0 || reads == 0) begin
      $display("FOUR STATE FAIL too little traffic: %0d afc updates, %0d records, %0d writes, %0d reads",
               afc_updates, records, writes, reads);
      $error("four-state check");
    end else begin
      $display("FOUR STATE PASS");
    end
    $display("cycles %0d, unknown outputs %0d, afc updates %0d, stream beats %0d, records %0d, register writes %0d, reads %0d",
             cycle, unknowns, afc_updates, beats, records, writes, reads);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("stim=%s", stim_file) || !$value$plusargs("stim_cycles=%d", stim_cycles)
        || stim_cycles < 1 || stim_cycles > MAX_STIM) begin
      finish_run("no stimulus given (+stim, +stim_cycles)");
    end
    $readmemh(stim_file, stim, 0, stim_cycles - 1);

    // both resets held for their minimum lengths, each in cycles of its own clock
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        drive_inputs(MAX_STIM);
      end
      begin
        repeat (RESET_CYCLES) @(posedge aclk);
        @(negedge aclk);
        aresetn = 1'b1;
        m_axis_tready = 1'b0;
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        s_axil_awaddr = '0;
        s_axil_wdata = '0;
        s_axil_wstrb = '0;
        s_axil_araddr = '0;
      end
    join
    checking = 1'b1;

    // idle, with the configuration written and read back
    repeat (IDLE_CYCLES / 2) @(posedge clk);
    register_read(12'h000);
    register_write(12'h014, 32'd10);
    register_write(12'h018, 32'd3);
    register_write(12'h028, 32'd1);
    register_write(12'h100, 32'h0000_003f);
    register_read(12'h018);
    repeat (IDLE_CYCLES / 2) @(posedge clk);

    // traffic on every port at once
    fork
      begin
        for (int entry = 0; entry < stim_cycles; entry++) begin
          @(negedge clk);
          drive_inputs(entry);
        end
        @(negedge clk);
        drive_inputs(MAX_STIM);
      end
      begin
        while (cycle < IDLE_CYCLES + stim_cycles) begin
          register_read(12'h100);
          register_read(12'h104);
          repeat (200) @(posedge aclk);
        end
      end
    join
    repeat (DRAIN_CYCLES) @(posedge clk);
    finish_run("");
  end

  // watchdog
  initial begin
    #(CLK_NS * (MAX_STIM + IDLE_CYCLES + DRAIN_CYCLES + 10000));
    finish_run("watchdog");
  end

endmodule
