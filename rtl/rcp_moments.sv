module rcp_moments #(
  parameter int TRIP = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               sum_valid,
  input  logic [8:0]         sum_gate,
  input  logic               sum_last,
  input  logic [23:0]        sum_ph,
  input  logic [23:0]        sum_pv,
  input  logic signed [19:0] sum_r1i,
  input  logic signed [19:0] sum_r1q,
  input  logic signed [19:0] sum_rxi,
  input  logic signed [19:0] sum_rxq,
  input  logic [9:0]         sum_block_pulses,
  input  logic [15:0]        sum_radial,
  input  logic               sum_clear,
  input  logic [2:0]         sum_unfold_na,
  input  logic               sum_prf,

  output logic               mom_valid,
  output logic [8:0]         mom_gate,
  output logic               mom_last,
  output logic signed [15:0] mom_power,
  output logic signed [15:0] mom_zdr,
  output logic signed [15:0] mom_velocity,
  output logic signed [15:0] mom_width,
  output logic signed [15:0] mom_rhohv,
  output logic signed [15:0] mom_phidp,
  output logic [15:0]        mom_radial,
  output logic               mom_clear,
  output logic [2:0]         mom_unfold_na,
  output logic               mom_prf
);

  // cordic gain and product scalings in q8
  localparam logic signed [17:0] GAIN = 18'sd184;
  localparam logic signed [17:0] LAG_SCALE = 18'sd1024;
  localparam logic signed [17:0] CROSS_SCALE = 18'sd768;

  logic gated_clk;
  logic busy;
  logic in_valid;
  logic log_valid;
  logic angle_valid;
  logic lag_done;
  logic cross_done;
  logic lag_busy;
  logic cross_busy;

  assign busy = sum_valid | in_valid | log_valid | lag_busy | cross_busy | angle_valid | mom_valid;

  rcp_clock_gate u_clock_gate (
    .clk(clk),
    .enable(busy),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  // token rules
  always_ff @(posedge clk) begin
    if (rst_n && sum_valid) begin
      assert (!(in_valid | log_valid | lag_busy | cross_busy));
      assert (sum_block_pulses > 10'(TRIP));
    end
  end

  // token hold
  // sums arrive at most once every 16 cycles, longer than this pipeline, so the
  // fields that bypass the cordics are held here instead of being staged.
  logic [23:0]        hold_ph;
  logic [23:0]        hold_pv;
  logic [24:0]        hold_total;
  logic signed [19:0] hold_r1i;
  logic signed [19:0] hold_r1q;
  logic signed [19:0] hold_rxi;
  logic signed [19:0] hold_rxq;
  logic [9:0]         hold_pulses;
  logic [8:0]         hold_gate;
  logic               hold_last;
  logic [15:0]        hold_radial;
  logic               hold_clear;
  logic [2:0]         hold_unfold_na;
  logic               hold_prf;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      hold_ph <= '0;
      hold_pv <= '0;
      hold_total <= '0;
      hold_r1i <= '0;
      hold_r1q <= '0;
      hold_rxi <= '0;
      hold_rxq <= '0;
      hold_pulses <= '0;
      hold_gate <= '0;
      hold_last <= 1'b0;
      hold_radial <= '0;
      hold_clear <= 1'b0;
      hold_unfold_na <= '0;
      hold_prf <= 1'b0;
    end else begin
      in_valid <= sum_valid;
      if (sum_valid) begin
        hold_ph <= sum_ph;
        hold_pv <= sum_pv;
        hold_total <= {1'b0, sum_ph} + {1'b0, sum_pv};
        hold_r1i <= sum_r1i;
        hold_r1q <= sum_r1q;
        hold_rxi <= sum_rxi;
        hold_rxq <= sum_rxq;
        hold_pulses <= sum_block_pulses;
        hold_gate <= sum_gate;
        hold_last <= sum_last;
        hold_radial <= sum_radial;
        hold_clear <= sum_clear;
        hold_unfold_na <= sum_unfold_na;
        hold_prf <= sum_prf;
      end
    end
  end

  // vectoring
  logic [31:0] lag_angle;
  logic [21:0] lag_magnitude;
  logic [31:0] cross_angle;
  logic [21:0] cross_magnitude;

  rcp_cordic_pipe #(
    .WIDTH(20)
  ) u_lag_cordic (
    .clk(gated_clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_x(hold_r1i),
    .in_y(hold_r1q),
    .out_valid(lag_done),
    .busy(lag_busy),
    .angle(lag_angle),
    .magnitude(lag_magnitude)
  );

  rcp_cordic_pipe #(
    .WIDTH(20)
  ) u_cross_cordic (
    .clk(gated_clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_x(hold_rxi),
    .in_y(hold_rxq),
    .out_valid(cross_done),
    .busy(cross_busy),
    .angle(cross_angle),
    .magnitude(cross_magnitude)
  );

  // pulse counts
  logic [9:0] lag0_pulses;
  logic [9:0] lag1_pulses;

  assign lag0_pulses = hold_pulses + 10'd1 - 10'(TRIP);
  assign lag1_pulses = hold_pulses - 10'(TRIP);

  // logarithms of the powers and counts
  logic [15:0] log_ph;
  logic [15:0] log_pv;
  logic [15:0] log_total;
  logic [15:0] log_lag0;
  logic [15:0] log_lag1;

  rcp_log2 #(.WIDTH(24)) u_log_ph (.value(hold_ph), .result(log_ph));
  rcp_log2 #(.WIDTH(24)) u_log_pv (.value(hold_pv), .result(log_pv));
  rcp_log2 #(.WIDTH(25)) u_log_total (.value(hold_total), .result(log_total));
  rcp_log2 #(.WIDTH(10)) u_log_lag0 (.value(lag0_pulses), .result(log_lag0));
  rcp_log2 #(.WIDTH(10)) u_log_lag1 (.value(lag1_pulses), .result(log_lag1));

  logic signed [17:0] reg_log_ph;
  logic signed [17:0] reg_log_pv;
  logic signed [17:0] reg_log_total;
  logic signed [17:0] reg_log_lag0;
  logic signed [17:0] reg_log_lag1;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      log_valid <= 1'b0;
      reg_log_ph <= '0;
      reg_log_pv <= '0;
      reg_log_total <= '0;
      reg_log_lag0 <= '0;
      reg_log_lag1 <= '0;
    end else begin
      log_valid <= in_valid;
      if (in_valid) begin
        reg_log_ph <= 18'(log_ph);
        reg_log_pv <= 18'(log_pv);
        reg_log_total <= 18'(log_total);
        reg_log_lag0 <= 18'(log_lag0);
        reg_log_lag1 <= 18'(log_lag1);
      end
    end
  end

  // terms that wait for the cordics
  logic signed [17:0] power;
  logic signed [17:0] zdr;
  logic signed [17:0] width_base;
  logic signed [17:0] rhohv_base;
  logic signed [17:0] mean_log;

  assign mean_log = (reg_log_ph + reg_log_pv) >>> 1;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= '0;
      zdr <= '0;
      width_base <= '0;
      rhohv_base <= '0;
    end else if (log_valid) begin
      power <= reg_log_ph - reg_log_lag0;
      zdr <= reg_log_ph - reg_log_pv;
      width_base <= reg_log_total + reg_log_lag1 - reg_log_lag0 + GAIN - LAG_SCALE;
      rhohv_base <= CROSS_SCALE - GAIN - mean_log;
    end
  end

  // magnitudes and angles
  logic [15:0] log_lag_magnitude;
  logic [15:0] log_cross_magnitude;
  logic [15:0] reg_log_lag;
  logic [15:0] reg_log_cross;
  logic [15:0] velocity;
  logic [15:0] phidp;

  rcp_log2 #(.WIDTH(22)) u_log_lag (.value(lag_magnitude), .result(log_lag_magnitude));
  rcp_log2 #(.WIDTH(22)) u_log_cross (.value(cross_magnitude), .result(log_cross_magnitude));

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_valid <= 1'b0;
      reg_log_lag <= '0;
      reg_log_cross <= '0;
      velocity <= '0;
      phidp <= '0;
    end else begin
      angle_valid <= lag_done & cross_done;
      if (lag_done & cross_done) begin
        reg_log_lag <= log_lag_magnitude;
        reg_log_cross <= log_cross_magnitude;
        velocity <= lag_angle[31:16] + 16'(lag_angle[15]);
        phidp <= cross_angle[31:16] + 16'(cross_angle[15]);
      end
    end
  end

  // results
  logic signed [17:0] width;
  logic signed [17:0] rhohv;

  assign width = width_base - 18'(reg_log_lag);
  assign rhohv = rhohv_base + 18'(reg_log_cross);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      mom_valid <= 1'b0;
      mom_gate <= '0;
      mom_last <= 1'b0;
      mom_power <= '0;
      mom_zdr <= '0;
      mom_velocity <= '0;
      mom_width <= '0;
      mom_rhohv <= '0;
      mom_phidp <= '0;
      mom_radial <= '0;
      mom_clear <= 1'b0;
      mom_unfold_na <= '0;
      mom_prf <= 1'b0;
    end else begin
      mom_valid <= angle_valid;
      if (angle_valid) begin
        mom_gate <= hold_gate;
        mom_last <= hold_last;
        mom_power <= power[15:0];
        mom_zdr <= zdr[15:0];
        mom_velocity <= velocity;
        mom_width <= width[17] ? 16'sd0 : width[15:0];
        mom_rhohv <= rhohv[15:0];
        mom_phidp <= phidp;
        mom_radial <= hold_radial;
        mom_clear <= hold_clear;
        mom_unfold_na <= hold_unfold_na;
        mom_prf <= hold_prf;
      end
    end
  end

endmodule
