module unfolder_miter #(
  parameter int SPACING = 16,
  parameter bit PROVE_FACTS = 1'b0,
  parameter bit ASSUME_FACTS = 1'b0
) (
  input logic        clk,
  input logic        rst_n,
  input logic        mom_valid,
  input logic [8:0]  mom_gate,
  input logic        mom_last,
  input logic [15:0] mom_power,
  input logic [15:0] mom_zdr,
  input logic [15:0] mom_velocity,
  input logic [15:0] mom_width,
  input logic [15:0] mom_rhohv,
  input logic [15:0] mom_phidp,
  input logic [15:0] mom_radial,
  input logic        mom_clear,
  input logic [2:0]  mom_unfold_na,
  input logic        mom_prf
);

  logic         original_valid;
  logic [127:0] original_data;
  logic         mutant_valid;
  logic [127:0] mutant_data;

  // one trip, and scan_en held low: scan shift loads every flip-flop from its chain
  rcp_unfolder #(
    .TRIPS(1)
  ) u_original (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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
    .rec_valid(original_valid),
    .rec_data(original_data)
  );

  rcp_unfolder_mutant #(
    .TRIPS(1)
  ) u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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
    .rec_valid(mutant_valid),
    .rec_data(mutant_data)
  );

  // start in reset
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // The lane finishes a gate at most once every 16 cycles (G is at least 16 words), and the
  // correlator and moment estimator keep that spacing, so at one trip moments arrive at least 16
  // cycles apart. A reset of the unfolder also resets the units before it.
  localparam logic [4:0] LONG_AGO = 5'd31;

  logic [4:0] since_arrival;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_arrival <= LONG_AGO;
    end else if (mom_valid) begin
      since_arrival <= 5'd1;
    end else if (since_arrival != LONG_AGO) begin
      since_arrival <= since_arrival + 5'd1;
    end
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
    if (mom_valid) begin
      assume (since_arrival >= 5'(SPACING));
    end
  end

  // same velocity store data in both copies
  always_comb begin
    assume (u_original.store_rdata == u_mutant.store_rdata);
  end

  // facts of the original at one trip: the grant and every stage name trip 0, at most one gate is in
  // the pipeline, and a data issue reaches stage 3 before the next moments arrive, so until then the
  // input buffer still holds the issued gate. PROVE_FACTS proves them alone; the miter run then
  // assumes them.
  logic [4:1] data_stage;
  logic [3:1] buffer_holds;
  logic [1:0] facts;

  assign data_stage = u_original.stage_valid & ~u_original.stage_end;

  for (genvar stage = 1; stage <= 3; stage++) begin : g_hold
    assign buffer_holds[stage] = !data_stage[stage]
                               || (since_arrival > 5'(stage)
                                   && u_original.buffer_token[0].gate == u_original.current[0].gate
                                   && u_original.buffer_token[0].power == u_original.current[0].power
                                   && u_original.buffer_token[0].zdr == u_original.current[0].zdr
                                   && u_original.buffer_token[0].width == u_original.current[0].width
                                   && u_original.buffer_token[0].rhohv == u_original.current[0].rhohv
                                   && u_original.buffer_token[0].phidp == u_original.current[0].phidp
                                   && u_original.buffer_token[0].radial == u_original.current[0].radial);
  end

  assign facts[0] = u_original.last_grant == 1'b0 && u_original.stage_trip == '0;
  assign facts[1] = (u_original.stage_valid & (u_original.stage_valid - 4'd1)) == '0;

  always_comb begin
    if (PROVE_FACTS) begin
      assert (facts[0]);
      assert (facts[1]);
      assert (buffer_holds[1]);
      assert (buffer_holds[2]);
      assert (buffer_holds[3]);
    end
    if (ASSUME_FACTS) begin
      assume (&facts);
      assume (&buffer_holds);
    end
  end

  // the mutant loads current in every cycle after a data issue, so from stage 2 on it holds the
  // buffered gate, which stage 4 reads
  always_comb begin
    if (!PROVE_FACTS) begin
      for (int stage = 2; stage <= 4; stage++) begin
        if (data_stage[stage]) begin
          assert (u_original.current == u_mutant.current);
        end
      end
    end
  end

  // every other flip-flop and the outputs match
  always_comb begin
    if (!PROVE_FACTS) begin
      assert (u_original.slot_phase == u_mutant.slot_phase);
      assert (u_original.last_grant == u_mutant.last_grant);
      assert (u_original.buffer_valid == u_mutant.buffer_valid);
      assert (u_original.buffer_token == u_mutant.buffer_token);
      assert (u_original.current_velocity == u_mutant.current_velocity);
      assert (u_original.current_na == u_mutant.current_na);
      assert (u_original.current_prf == u_mutant.current_prf);
      assert (u_original.a_valid == u_mutant.a_valid);
      assert (u_original.last_valid == u_mutant.last_valid);
      assert (u_original.radial_open == u_mutant.radial_open);
      assert (u_original.open_radial == u_mutant.open_radial);
      assert (u_original.open_prf == u_mutant.open_prf);
      assert (u_original.open_paired == u_mutant.open_paired);
      assert (u_original.open_use_last == u_mutant.open_use_last);
      assert (u_original.end_pending == u_mutant.end_pending);
      assert (u_original.stage_valid == u_mutant.stage_valid);
      assert (u_original.stage_end == u_mutant.stage_end);
      assert (u_original.stage_paired == u_mutant.stage_paired);
      assert (u_original.stage_trip == u_mutant.stage_trip);
      assert (u_original.store_enable == u_mutant.store_enable);
      assert (u_original.store_write == u_mutant.store_write);
      assert (u_original.store_addr == u_mutant.store_addr);
      assert (u_original.store_value == u_mutant.store_value);
      assert (u_original.store_field == u_mutant.store_field);
      assert (u_original.store_q == u_mutant.store_q);
      assert (u_original.unfold_q == u_mutant.unfold_q);
      assert (u_original.last_q == u_mutant.last_q);
      assert (u_original.write_valid == u_mutant.write_valid);
      assert (u_original.write_trip == u_mutant.write_trip);
      assert (u_original.write_addr == u_mutant.write_addr);
      assert (u_original.write_value == u_mutant.write_value);
      assert (u_original.held_valid == u_mutant.held_valid);
      assert (u_original.held_fields == u_mutant.held_fields);
      assert (u_original.held_velocity == u_mutant.held_velocity);
      assert (u_original.held_last == u_mutant.held_last);
      assert (u_original.prev_valid == u_mutant.prev_valid);
      assert (u_original.prev_gate == u_mutant.prev_gate);
      assert (u_original.prev_velocity == u_mutant.prev_velocity);
      assert (original_valid == mutant_valid);
      assert (original_data == mutant_data);
    end
  end

endmodule
