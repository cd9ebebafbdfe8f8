module skid_counters_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rx_valid = 1'b0;
  logic [55:0] rx_sample = '0;
  logic        trig_pulse = 1'b0;
  logic        fit_idle = 1'b1;
  logic        in_valid;
  logic [27:0] in_burst;
  logic        in_prf;
  logic        trig_accept;
  logic [1:0]  trig_tag;
  logic        lane_advance;
  logic [55:0] head_word;
  logic        head_trig;
  logic        head_prf;
  logic [1:0]  head_tag;
  logic [31:0] dropped_words;
  logic [31:0] rejected_triggers;
  logic [8:0]  high_water;
  logic        drop_event;
  logic        reject_event;

  // no staged words, so the lanes hold at the first trigger entry and the buffer fills
  rcp_skid dut (
    .clk(clk),
    .scan_en(1'b0),
    .rst_async_n(rst_n),
    .rst_sync_n(rst_n),
    .rx_valid(rx_valid),
    .rx_sample(rx_sample),
    .rx_burst(28'd0),
    .trig_pulse(trig_pulse),
    .trig_prf(1'b0),
    .fit_idle(fit_idle),
    .staged_valid(1'b0),
    .staged_tag(2'd0),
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
    .high_water(high_water),
    .drop_event(drop_event),
    .reject_event(reject_event)
  );

  always #4 clk = ~clk;

  int   drops = 0;
  int   rejects = 0;
  int   errors = 0;
  logic tracking = 1'b0;

  task automatic fail(input string text);
    if (errors < 5) begin
      $display("UNIT FAIL: %s", text);
    end
    errors++;
  endtask

  // Each counter takes an event on the clk edge after the one that registers it, and the high-water
  // mark takes the occupancy of cycle k on the edge that ends cycle k + 2.
  logic [8:0] occupancy_history [3] = '{default: '0};
  logic [8:0] high_water_expected = '0;

  always @(negedge clk) begin
    if (tracking && (dropped_words !== 32'(drops) || rejected_triggers !== 32'(rejects))) begin
      fail($sformatf("dropped %0d rejected %0d after %0d and %0d events, expected one edge behind them",
                     dropped_words, rejected_triggers, drops, rejects));
    end
    if (tracking && high_water !== high_water_expected) begin
      fail($sformatf("high-water mark %0d, expected %0d", high_water, high_water_expected));
    end
    drops += drop_event;
    rejects += reject_event;

    occupancy_history[2] = occupancy_history[1];
    occupancy_history[1] = occupancy_history[0];
    occupancy_history[0] = dut.occupancy;
    if (!tracking) begin
      occupancy_history = '{default: '0};
      high_water_expected = '0;
    end else if (occupancy_history[2] > high_water_expected) begin
      high_water_expected = occupancy_history[2];
    end
  end

  task automatic words(input int count, input logic trigger);
    for (int word = 0; word < count; word++) begin
      rx_valid = 1'b1;
      trig_pulse = trigger;
      rx_sample = 56'(word);
      @(negedge clk);
    end
    rx_valid = 1'b0;
    trig_pulse = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  task automatic expect_counts(input logic [31:0] dropped, input logic [31:0] rejected, input string step);
    if (dropped_words !== dropped || rejected_triggers !== rejected) begin
      fail($sformatf("%s: dropped %h rejected %h, expected %h %h", step, dropped_words, rejected_triggers,
                     dropped, rejected));
    end
  endtask

  // Both counters change only at rst_sync_n and by one a cycle, and the skid logic never reads
  // them, so a counter at 2^32 - 4 is the state after 2^32 - 4 drops or rejected triggers. The
  // bench sets it with force and release instead of counting 4.3e9 cycles up to it.
  task preset(input logic [31:0] dropped, input logic [31:0] rejected);
    force dut.dropped_words = dropped;
    force dut.rejected_triggers = rejected;
    @(negedge clk);
    release dut.dropped_words;
    release dut.rejected_triggers;
    @(negedge clk);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    tracking = 1'b1;

    // fill the buffer behind a held trigger entry
    rx_valid = 1'b1;
    trig_pulse = 1'b1;
    @(negedge clk);
    trig_pulse = 1'b0;
    words(255, 1'b0);
    if (high_water !== 9'd256 || lane_advance !== 1'b0) begin
      fail($sformatf("buffer at %0d words with lane_advance %b, expected full and held", high_water,
                     lane_advance));
    end
    expect_counts(32'd0, 32'd0, "full buffer");

    // counting from zero
    words(10, 1'b0);
    fit_idle = 1'b0;
    words(1, 1'b1);
    expect_counts(32'd11, 32'd0, "drops from zero");
    if (drops != 11 || rejects != 0) begin
      fail($sformatf("%0d drop and %0d reject events, expected 11 and 0", drops, rejects));
    end

    // a full buffer drops triggers instead of rejecting them, so a reset empties it first
    tracking = 1'b0;
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    expect_counts(32'd0, 32'd0, "after rst_n");
    words(3, 1'b1);
    expect_counts(32'd0, 32'd3, "rejects from zero");

    // saturation at the top
    preset(32'hFFFF_FFFC, 32'hFFFF_FFFD);
    expect_counts(32'hFFFF_FFFC, 32'hFFFF_FFFD, "preset");
    words(2, 1'b1);
    expect_counts(32'hFFFF_FFFC, 32'hFFFF_FFFF, "rejects to the top");
    words(6, 1'b1);
    expect_counts(32'hFFFF_FFFC, 32'hFFFF_FFFF, "rejects past the top");

    fit_idle = 1'b1;
    words(1, 1'b1);
    words(255, 1'b0);
    preset(32'hFFFF_FFFC, 32'hFFFF_FFFF);
    words(3, 1'b0);
    expect_counts(32'hFFFF_FFFF, 32'hFFFF_FFFF, "drops to the top");
    words(40, 1'b0);
    expect_counts(32'hFFFF_FFFF, 32'hFFFF_FFFF, "drops past the top");
    words(5, 1'b1);
    expect_counts(32'hFFFF_FFFF, 32'hFFFF_FFFF, "dropped triggers past the top");

    if (errors != 0) begin
      $fatal(1, "UNIT FAIL: %0d errors", errors);
    end
    $display("UNIT PASS: %0d drops and %0d rejects counted, both counters saturate", drops, rejects);
    $finish;
  end

endmodule
