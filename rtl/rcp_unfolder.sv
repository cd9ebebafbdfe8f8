module rcp_unfolder #(
  parameter int TRIPS = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [TRIPS-1:0]       mom_valid,
  input  logic [TRIPS-1:0][8:0]  mom_gate,
  input  logic [TRIPS-1:0]       mom_last,
  input  logic [TRIPS-1:0][15:0] mom_power,
  input  logic [TRIPS-1:0][15:0] mom_zdr,
  input  logic [TRIPS-1:0][15:0] mom_velocity,
  input  logic [TRIPS-1:0][15:0] mom_width,
  input  logic [TRIPS-1:0][15:0] mom_rhohv,
  input  logic [TRIPS-1:0][15:0] mom_phidp,
  input  logic [TRIPS-1:0][15:0] mom_radial,
  input  logic [TRIPS-1:0]       mom_clear,
  input  logic [TRIPS-1:0][2:0]  mom_unfold_na,
  input  logic [TRIPS-1:0]       mom_prf,

  output logic                   rec_valid,
  output logic [127:0]           rec_data
);

  localparam int STORES = (TRIPS + 1) / 2;
  localparam int TRIP_BITS = (TRIPS > 2) ? 2 : 1;

  typedef struct packed {
    logic [8:0]  gate;
    logic        last;
    logic [15:0] power;
    logic [15:0] zdr;
    logic [15:0] velocity;
    logic [15:0] width;
    logic [15:0] rhohv;
    logic [15:0] phidp;
    logic [15:0] radial;
    logic        clear;
    logic [2:0]  na;
    logic        prf;
  } token_t;

  // unfold against the block-A velocity
  function automatic logic [15:0] unfold(input logic [15:0] velocity_b, input logic [15:0] velocity_a,
                                         input logic [2:0] na);
    logic        [15:0] psi;
    logic signed [21:0] scaled;
    logic signed [21:0] offset;
    logic signed [21:0] wide;
    logic signed [5:0]  fold;
    psi = velocity_b - velocity_a;
    scaled = $signed({18'd0, na} + 21'd1) * $signed({{6{psi[15]}}, psi});
    offset = scaled - $signed({{6{velocity_b[15]}}, velocity_b}) + 22'sd32768;
    fold = offset[21:16];
    wide = $signed({{6{velocity_b[15]}}, velocity_b}) + $signed({fold, 16'd0});
    return wide[18:3];
  endfunction

  // fold count of one neighbour
  function automatic logic [4:0] fold_count(input logic [15:0] neighbour, input logic [15:0] velocity);
    logic signed [17:0] difference;
    difference = $signed({{2{neighbour[15]}}, neighbour}) - $signed({{2{velocity[15]}}, velocity}) + 18'sd4096;
    return difference[17:13];
  endfunction

  typedef struct packed {
    logic [8:0]  gate;
    logic [15:0] power;
    logic [15:0] zdr;
    logic [15:0] width;
    logic [15:0] rhohv;
    logic [15:0] phidp;
    logic [15:0] radial;
  } fields_t;

  function automatic logic [127:0] record(input fields_t fields, input logic [15:0] velocity,
                                          input logic [1:0] trip, input logic prf, input logic unfolded,
                                          input logic corrected);
    return {fields.radial, 2'b00, corrected, unfolded, prf, trip, fields.gate, fields.phidp, fields.rhohv,
            fields.width, velocity, fields.zdr, fields.power};
  endfunction

  function automatic fields_t fields_of(input token_t token);
    fields_t fields;
    fields.gate = token.gate;
    fields.power = token.power;
    fields.zdr = token.zdr;
    fields.width = token.width;
    fields.rhohv = token.rhohv;
    fields.phidp = token.phidp;
    fields.radial = token.radial;
    return fields;
  endfunction

  // clock gate
  logic gated_clk;
  logic gate_enable;

  rcp_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  // arriving tokens
  token_t [TRIPS-1:0] arrival;

  always_comb begin
    for (int t = 0; t < TRIPS; t++) begin
      arrival[t].gate = mom_gate[t];
      arrival[t].last = mom_last[t];
      arrival[t].power = mom_power[t];
      arrival[t].zdr = mom_zdr[t];
      arrival[t].velocity = mom_velocity[t];
      arrival[t].width = mom_width[t];
      arrival[t].rhohv = mom_rhohv[t];
      arrival[t].phidp = mom_phidp[t];
      arrival[t].radial = mom_radial[t];
      arrival[t].clear = mom_clear[t];
      arrival[t].na = mom_unfold_na[t];
      arrival[t].prf = mom_prf[t];
    end
  end

  // per-trip state
  logic   [TRIPS-1:0]       buffer_valid;
  token_t [TRIPS-1:0]       buffer_token;
  fields_t [TRIPS-1:0]      current;
  logic   [TRIPS-1:0][15:0] current_velocity;
  logic   [TRIPS-1:0][2:0]  current_na;
  logic   [TRIPS-1:0]       current_prf;
  logic   [TRIPS-1:0]       a_valid;
  logic   [TRIPS-1:0]       last_valid;
  logic   [TRIPS-1:0]       radial_open;
  logic   [TRIPS-1:0][15:0] open_radial;
  logic   [TRIPS-1:0]       open_prf;
  logic   [TRIPS-1:0]       open_paired;
  logic   [TRIPS-1:0]       open_use_last;
  logic   [TRIPS-1:0]       end_pending;

  logic   [TRIPS-1:0]       held_valid;
  fields_t [TRIPS-1:0]      held_fields;
  logic   [TRIPS-1:0][15:0] held_velocity;
  logic   [TRIPS-1:0][15:0] held_last;
  logic   [TRIPS-1:0]       prev_valid;
  logic   [TRIPS-1:0][8:0]  prev_gate;
  logic   [TRIPS-1:0][15:0] prev_velocity;

  // pipeline stages 1 to 4
  logic [4:1]                stage_valid;
  logic [4:1]                stage_end;
  logic [4:1]                stage_paired;
  logic [4:1][TRIP_BITS-1:0] stage_trip;
  logic                      slot_phase;
  logic [TRIP_BITS-1:0]      last_grant;

  // requests
  logic [TRIPS-1:0] busy;
  logic [TRIPS-1:0] want_end;
  logic [TRIPS-1:0] request;

  always_comb begin
    for (int t = 0; t < TRIPS; t++) begin
      busy[t] = 1'b0;
      for (int s = 1; s <= 4; s++) begin
        if (stage_valid[s] && stage_trip[s] == TRIP_BITS'(t)) begin
          busy[t] = 1'b1;
        end
      end
      want_end[t] = end_pending[t] | (buffer_valid[t] & radial_open[t] & (buffer_token[t].radial != open_radial[t]));
      request[t] = (want_end[t] | buffer_valid[t]) & ~busy[t];
    end
  end

  // round robin, one operation every second cycle
  logic                 grant_valid;
  logic [TRIP_BITS-1:0] grant_trip;

  always_comb begin
    grant_valid = 1'b0;
    grant_trip = '0;
    for (int offset = 1; offset <= TRIPS; offset++) begin
      for (int t = 0; t < TRIPS; t++) begin
        if (!grant_valid && request[t] && last_grant == TRIP_BITS'((t - offset + TRIPS) % TRIPS)) begin
          grant_valid = 1'b1;
          grant_trip = TRIP_BITS'(t);
        end
      end
    end
  end

  logic issue;
  logic issue_end;
  logic issue_data;

  assign issue = grant_valid & slot_phase;

  // stage 0: the granted trip's decisions
  token_t               issue_token;
  logic                 issue_first;
  logic                 issue_a_valid;
  logic                 issue_last_valid;
  logic                 issue_prf;
  logic                 issue_paired;
  logic                 issue_use_last;
  logic                 issue_close_prf;
  logic                 issue_close_paired;
  logic                 issue_want_end;

  always_comb begin
    issue_token = '0;
    issue_first = 1'b0;
    issue_a_valid = 1'b0;
    issue_last_valid = 1'b0;
    issue_prf = 1'b0;
    issue_paired = 1'b0;
    issue_use_last = 1'b0;
    issue_close_prf = 1'b0;
    issue_close_paired = 1'b0;
    issue_want_end = 1'b0;
    for (int t = 0; t < TRIPS; t++) begin
      if (grant_trip == TRIP_BITS'(t)) begin
        issue_token = buffer_token[t];
        issue_want_end = want_end[t];
        issue_first = ~radial_open[t];
        issue_close_prf = open_prf[t];
        issue_close_paired = open_paired[t];
        issue_a_valid = a_valid[t] & ~(issue_first & buffer_token[t].clear);
        issue_last_valid = last_valid[t] & ~(issue_first & buffer_token[t].clear);
        issue_prf = issue_first ? buffer_token[t].prf : open_prf[t];
        issue_paired = issue_first ? (buffer_token[t].prf & issue_a_valid) : open_paired[t];
        issue_use_last = issue_first ? issue_last_valid : open_use_last[t];
      end
    end
  end

  assign issue_end = issue & issue_want_end;
  assign issue_data = issue & ~issue_want_end;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase <= 1'b0;
      last_grant <= '0;
    end else begin
      slot_phase <= ~slot_phase;
      if (issue) begin
        last_grant <= grant_trip;
      end
    end
  end

  // input buffers, one token per trip
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= '0;
      buffer_token <= '0;
    end else begin
      for (int t = 0; t < TRIPS; t++) begin
        if (mom_valid[t]) begin
          buffer_valid[t] <= 1'b1;
          buffer_token[t] <= arrival[t];
        end else if (issue_data && grant_trip == TRIP_BITS'(t)) begin
          buffer_valid[t] <= 1'b0;
        end
      end
    end
  end

  // radial flags, updated at issue
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
      current_velocity <= '0;
      current_na <= '0;
      current_prf <= '0;
      a_valid <= '0;
      last_valid <= '0;
      radial_open <= '0;
      open_radial <= '0;
      open_prf <= '0;
      open_paired <= '0;
      open_use_last <= '0;
      end_pending <= '0;
    end else begin
      for (int t = 0; t < TRIPS; t++) begin
        if (issue_end && grant_trip == TRIP_BITS'(t)) begin
          end_pending[t] <= 1'b0;
          radial_open[t] <= 1'b0;
          if (issue_close_prf) begin
            last_valid[t] <= issue_close_paired;
          end else begin
            a_valid[t] <= 1'b1;
          end
        end
        if (issue_data && grant_trip == TRIP_BITS'(t)) begin
          current[t] <= fields_of(issue_token);
          current_velocity[t] <= issue_token.velocity;
          current_na[t] <= issue_token.na;
          current_prf[t] <= issue_token.prf;
          end_pending[t] <= issue_token.last;
          if (issue_first) begin
            a_valid[t] <= issue_a_valid;
            last_valid[t] <= issue_last_valid;
            radial_open[t] <= 1'b1;
            open_radial[t] <= issue_token.radial;
            open_prf[t] <= issue_prf;
            open_paired[t] <= issue_paired;
            open_use_last[t] <= issue_use_last;
          end
        end
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_end <= '0;
      stage_paired <= '0;
      stage_trip <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], issue};
      stage_end <= {stage_end[3:1], issue_end};
      stage_paired <= {stage_paired[3:1], issue ? (issue_want_end ? issue_close_paired : issue_paired) : 1'b0};
      stage_trip <= {stage_trip[3:1], grant_trip};
    end
  end

  // velocity store port
  logic [STORES-1:0]       store_enable;
  logic                    store_write;
  logic [8:0]              store_addr;
  logic [15:0]             store_value;
  logic [3:0]              store_field;
  logic [STORES-1:0][63:0] store_rdata;
  logic [STORES-1:0][63:0] store_q;
  logic [63:0]             store_wmask;

  logic                    write_valid;
  logic [TRIP_BITS-1:0]    write_trip;
  logic [8:0]              write_addr;
  logic [15:0]             write_value;

  assign store_wmask = {{16{store_field[3]}}, {16{store_field[2]}}, {16{store_field[1]}}, {16{store_field[0]}}};

  // Issues come only on even cycles, so reads and block-A writes reach the store on odd cycles. Write-backs
  // wait one extra cycle to land on even cycles, and the single port never sees two accesses at once.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_enable <= '0;
      store_write <= 1'b0;
      store_addr <= '0;
      store_value <= '0;
      store_field <= '0;
    end else begin
      store_enable <= '0;
      store_write <= 1'b0;
      if (issue_data && (issue_paired || !issue_prf)) begin
        store_write <= ~issue_prf;
        store_addr <= issue_token.gate;
        store_value <= issue_token.velocity;
        for (int t = 0; t < TRIPS; t++) begin
          if (grant_trip == TRIP_BITS'(t)) begin
            store_enable[t / 2] <= 1'b1;
            store_field <= 4'b0001 << (2 * (t % 2));
          end
        end
      end else if (write_valid) begin
        store_write <= 1'b1;
        store_addr <= write_addr;
        store_value <= write_value;
        for (int t = 0; t < TRIPS; t++) begin
          if (write_trip == TRIP_BITS'(t)) begin
            store_enable[t / 2] <= 1'b1;
            store_field <= 4'b0010 << (2 * (t % 2));
          end
        end
      end
    end
  end

  rcp_sram_1p_512x64 u_vel [STORES-1:0] (
    .clk(gated_clk),
    .enable(store_enable),
    .write(store_write),
    .addr(store_addr),
    .wdata({4{store_value}}),
    .wmask(store_wmask),
    .rdata(store_rdata)
  );

  // stage 2: read data straight into flip-flops
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_q <= '0;
    end else begin
      store_q <= store_rdata;
    end
  end

  // stage 3: unfold
  logic [15:0] stage3_velocity_a;
  logic [15:0] stage3_last;
  logic [15:0] stage3_velocity_b;
  logic [2:0]  stage3_na;
  logic [15:0] unfold_q;
  logic [15:0] last_q;

  always_comb begin
    stage3_velocity_a = '0;
    stage3_last = '0;
    stage3_velocity_b = '0;
    stage3_na = '0;
    for (int t = 0; t < TRIPS; t++) begin
      if (stage_trip[3] == TRIP_BITS'(t)) begin
        stage3_velocity_a = store_q[t / 2][32 * (t % 2) +: 16];
        stage3_last = store_q[t / 2][32 * (t % 2) + 16 +: 16];
        stage3_velocity_b = current_velocity[t];
        stage3_na = current_na[t];
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      unfold_q <= '0;
      last_q <= '0;
    end else if (stage_valid[3] && stage_paired[3] && !stage_end[3]) begin
      unfold_q <= unfold(stage3_velocity_b, stage3_velocity_a, stage3_na);
      last_q <= stage3_last;
    end
  end

  // stage 4: correct the held gate and form the record
  fields_t     fin_current;
  logic [15:0] fin_current_velocity;
  logic        fin_current_prf;
  fields_t     fin_held;
  logic        fin_held_valid;
  logic [15:0] fin_held_velocity;
  logic [15:0] fin_held_last;
  logic        fin_prev_valid;
  logic [8:0]  fin_prev_gate;
  logic [15:0] fin_prev_velocity;
  logic        fin_use_last;

  always_comb begin
    fin_current = '0;
    fin_current_velocity = '0;
    fin_current_prf = 1'b0;
    fin_held = '0;
    fin_held_valid = 1'b0;
    fin_held_velocity = '0;
    fin_held_last = '0;
    fin_prev_valid = 1'b0;
    fin_prev_gate = '0;
    fin_prev_velocity = '0;
    fin_use_last = 1'b0;
    for (int t = 0; t < TRIPS; t++) begin
      if (stage_trip[4] == TRIP_BITS'(t)) begin
        fin_current = current[t];
        fin_current_velocity = current_velocity[t];
        fin_current_prf = current_prf[t];
        fin_held = held_fields[t];
        fin_held_valid = held_valid[t];
        fin_held_velocity = held_velocity[t];
        fin_held_last = held_last[t];
        fin_prev_valid = prev_valid[t];
        fin_prev_gate = prev_gate[t];
        fin_prev_velocity = prev_velocity[t];
        fin_use_last = open_use_last[t];
      end
    end
  end

  logic        has_prev;
  logic        has_next;
  logic [4:0]  count_prev;
  logic [4:0]  count_next;
  logic [4:0]  count_last;
  logic [4:0]  count_common;
  logic        counts_agree;
  logic        corrected;
  logic [15:0] final_velocity;
  logic        finalize;
  logic        raw_record;

  assign has_prev = fin_prev_valid && (fin_prev_gate + 9'd1 == fin_held.gate);
  assign has_next = !stage_end[4] && (fin_current.gate == fin_held.gate + 9'd1);
  assign count_prev = fold_count(fin_prev_velocity, fin_held_velocity);
  assign count_next = fold_count(unfold_q, fin_held_velocity);
  assign count_last = fold_count(fin_held_last, fin_held_velocity);

  // isolated fold check
  assign counts_agree = (!has_prev || !has_next || count_prev == count_next)
                      && (!has_prev || !fin_use_last || count_prev == count_last)
                      && (!has_next || !fin_use_last || count_next == count_last);
  assign count_common = has_prev ? count_prev : count_next;
  assign corrected = ((has_prev && has_next) || (has_prev && fin_use_last) || (has_next && fin_use_last))
                   && counts_agree && count_common != 5'd0;
  assign final_velocity = corrected ? {fin_held_velocity[15:13] + count_common[2:0], fin_held_velocity[12:0]}
                                    : fin_held_velocity;

  assign finalize = stage_valid[4] && stage_paired[4] && fin_held_valid;
  assign raw_record = stage_valid[4] && !stage_paired[4] && !stage_end[4];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      write_valid <= 1'b0;
      write_trip <= '0;
      write_addr <= '0;
      write_value <= '0;
    end else begin
      rec_valid <= finalize | raw_record;
      write_valid <= finalize;
      if (finalize) begin
        write_trip <= stage_trip[4];
        write_addr <= fin_held.gate;
        write_value <= final_velocity;
      end
    end
  end

  // The record has no reset, so that rst_n changes it only on a clock edge (the record stage of the FIFO).
  always_ff @(posedge gated_clk) begin
    if (finalize) begin
      rec_data <= record(fin_held, final_velocity, 2'(stage_trip[4]), 1'b1, 1'b1, corrected);
    end else if (raw_record) begin
      rec_data <= record(fin_current, fin_current_velocity, 2'(stage_trip[4]), fin_current_prf, 1'b0, 1'b0);
    end
  end

  // held and previous gate of each trip
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= '0;
      held_fields <= '0;
      held_velocity <= '0;
      held_last <= '0;
      prev_valid <= '0;
      prev_gate <= '0;
      prev_velocity <= '0;
    end else begin
      for (int t = 0; t < TRIPS; t++) begin
        if (stage_valid[4] && stage_trip[4] == TRIP_BITS'(t)) begin
          if (stage_end[4]) begin
            held_valid[t] <= 1'b0;
            prev_valid[t] <= 1'b0;
          end else if (stage_paired[4]) begin
            prev_valid[t] <= held_valid[t];
            prev_gate[t] <= held_fields[t].gate;
            prev_velocity[t] <= held_velocity[t];
            held_valid[t] <= 1'b1;
            held_fields[t] <= current[t];
            held_velocity[t] <= unfold_q;
            held_last[t] <= last_q;
          end
        end
      end
    end
  end

  assign gate_enable = (|mom_valid) | (|buffer_valid) | (|end_pending) | (|stage_valid) | rec_valid
                     | write_valid | (|store_enable);

endmodule
