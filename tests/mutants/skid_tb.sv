module skid_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rx_valid = 1'b0;
  logic [55:0] rx_sample = '0;
  logic [27:0] rx_burst = '0;
  logic        trig_pulse = 1'b0;
  logic        trig_prf = 1'b0;
  logic        staged_valid = 1'b0;
  logic [1:0]  staged_tag = '0;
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

  rcp_skid dut (
    .clk(clk),
    .scan_en(1'b0),
    .rst_async_n(rst_n),
    .rst_sync_n(rst_n),
    .rx_valid(rx_valid),
    .rx_sample(rx_sample),
    .rx_burst(rx_burst),
    .trig_pulse(trig_pulse),
    .trig_prf(trig_prf),
    .fit_idle(1'b1),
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
    .high_water(high_water),
    .drop_event(drop_event),
    .reject_event(reject_event)
  );

  always #4 clk = ~clk;

  // fitter stand-in: stages the tag of each accepted trigger three cycles later
  logic [1:0] accepted_tag [3];

  always @(posedge clk) begin
    if (!rst_n) begin
      accepted_tag <= '{default: '0};
      staged_tag <= '0;
      staged_valid <= 1'b0;
    end else begin
      accepted_tag[0] <= trig_accept ? trig_tag : accepted_tag[0];
      accepted_tag[1] <= accepted_tag[0];
      accepted_tag[2] <= accepted_tag[1];
      staged_tag <= accepted_tag[2];
      staged_valid <= 1'b1;
    end
  end

  // expected entries in order: tag 57:56, trigger 58, word 55:0
  logic [58:0] entries [$];
  logic [1:0]  pulse_tag = '0;
  int          triggers = 0;
  int          advanced = 0;
  int          errors = 0;

  task automatic fail(input string text);
    if (errors < 5) begin
      $display("UNIT FAIL: %s", text);
    end
    errors++;
  endtask

  always @(negedge clk) begin
    if (rst_n && trig_accept) begin
      if (trig_tag !== pulse_tag) begin
        fail($sformatf("trigger %0d accepted with tag %0d, expected %0d", triggers, trig_tag, pulse_tag));
      end
    end
    if (rst_n && lane_advance) begin
      logic [58:0] entry;
      if (entries.size() == 0) begin
        fail("advance with no word in the buffer");
      end else begin
        entry = entries.pop_front();
        if (head_word !== entry[55:0] || head_tag !== entry[57:56] || head_trig !== entry[58]) begin
          fail($sformatf("word %0d left with tag %0d trigger %b, expected tag %0d trigger %b",
                         advanced, head_tag, head_trig, entry[57:56], entry[58]));
        end
      end
      advanced++;
    end
  end

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // nine pulses of twelve words, the trigger on the first
    for (int pulse = 0; pulse < 9; pulse++) begin
      for (int word = 0; word < 12; word++) begin
        rx_valid = 1'b1;
        trig_pulse = word == 0;
        rx_sample = {24'(pulse), 32'(word)};
        rx_burst = 28'(word);
        if (word == 0) begin
          pulse_tag = pulse_tag + 2'd1;
          triggers++;
        end
        entries.push_back({word == 0, pulse_tag, rx_sample});
        @(negedge clk);
      end
      rx_valid = 1'b0;
      trig_pulse = 1'b0;
      repeat (4) @(negedge clk);
    end
    repeat (20) @(negedge clk);

    if (entries.size() != 0) begin
      fail($sformatf("%0d words still in the buffer", entries.size()));
    end
    if (errors != 0) begin
      $fatal(1, "UNIT FAIL: %0d errors", errors);
    end
    $display("UNIT PASS: %0d words, %0d triggers", advanced, triggers);
    $finish;
  end

endmodule
