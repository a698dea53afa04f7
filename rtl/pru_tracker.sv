// Differential frequency tracker with the NCO start phase and step of each pulse.
module pru_tracker (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        ang_valid,
  input  logic [23:0] theta_h,
  input  logic [23:0] theta_v,
  input  logic [23:0] alpha_h,
  input  logic [23:0] alpha_v,
  input  logic [7:0]  burst_len,
  input  logic        acquire,
  input  logic [15:0] k1,
  input  logic [15:0] k2,
  input  logic [11:0] gate_delay,
  input  logic [7:0]  gate_spacing,
  output logic        corr_valid,
  output logic [23:0] nco_start,
  output logic [23:0] nco_step,
  output logic [23:0] theta_h_q,
  output logic [23:0] theta_v_q,
  output logic [31:0] x1,
  output logic [31:0] x2
);

  // Each step loads its own registers once a pulse, on its own gated clock.
  logic        measure_gclk;
  logic        innovation_gclk;
  logic        partial_gclk;
  logic        gain_gclk;
  logic        state_gclk;
  logic        nco_partial_gclk;
  logic        nco_gclk;
  logic        measure_valid_q;
  logic        innovation_valid_q;
  logic        partial_valid_q;
  logic        gain_valid_q;
  logic        state_valid_q;
  logic        nco_partial_valid_q;
  logic        corr_valid_q;
  logic        tracking_q;      // a pulse has been taken since reset
  logic        acquire_q;
  logic [23:0] measure_q;       // z
  logic [31:0] predict_q;       // p = x1 + x2
  logic [13:0] distance_q;      // D2 = 2 * GATE_DELAY + N - 1
  logic [31:0] innovation_q;    // e = Z - p
  logic [31:0] k1_high;
  logic [31:0] k2_high;
  logic [31:0] k1_low;
  logic [31:0] k2_low;
  logic [31:0] k1_high_q;
  logic [31:0] k2_high_q;
  logic [15:0] k1_low_q;
  logic [15:0] k2_low_q;
  logic [31:0] gain1_q;         // (K1 * e) >> 16
  logic [31:0] gain2_q;         // (K2 * e) >> 16
  logic [31:0] x1_q;
  logic [31:0] x2_q;
  logic [16:0] start_high;
  logic [29:0] start_low;
  logic [15:0] step_high;
  logic [23:0] step_low;
  logic [16:0] start_high_q;
  logic [20:0] start_low_q;
  logic [15:0] step_high_q;
  logic [15:0] step_low_q;
  logic [23:0] nco_start_q;
  logic [23:0] nco_step_q;
  logic [23:0] theta_h_hold_q;
  logic [23:0] theta_v_hold_q;

  // STEP SEQUENCE
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      measure_valid_q <= 1'b0;
      innovation_valid_q <= 1'b0;
      partial_valid_q <= 1'b0;
      gain_valid_q <= 1'b0;
      state_valid_q <= 1'b0;
      nco_partial_valid_q <= 1'b0;
      corr_valid_q <= 1'b0;
      tracking_q <= 1'b0;
    end else begin
      measure_valid_q <= ang_valid;
      innovation_valid_q <= measure_valid_q;
      partial_valid_q <= innovation_valid_q;
      gain_valid_q <= partial_valid_q;
      state_valid_q <= gain_valid_q;
      nco_partial_valid_q <= state_valid_q;
      corr_valid_q <= nco_partial_valid_q;
      if (gain_valid_q) begin
        tracking_q <= 1'b1;
      end
    end
  end

  assign corr_valid = corr_valid_q;

  // MEASUREMENT
  pru_clock_gate u_measure_clock_gate (
    .clk     (clk_core),
    .enable  (ang_valid),
    .scan_en (scan_en),
    .gclk    (measure_gclk)
  );

  always_ff @(posedge measure_gclk) begin
    measure_q <= alpha_v - alpha_h;
    predict_q <= x1_q + x2_q;
    distance_q <= {1'b0, gate_delay, 1'b0} + {6'd0, burst_len} - 14'd1;
    acquire_q <= acquire | !tracking_q;
  end

  // INNOVATION
  pru_clock_gate u_innovation_clock_gate (
    .clk     (clk_core),
    .enable  (measure_valid_q),
    .scan_en (scan_en),
    .gclk    (innovation_gclk)
  );

  always_ff @(posedge innovation_gclk) begin
    innovation_q <= {measure_q, 8'd0} - predict_q;
  end

  // GAIN PARTIAL PRODUCTS
  // K * e is taken as K * e_high * 2^16 + K * e_low, so (K * e) >> 16 = K * e_high + ((K * e_low) >> 16) exactly.
  assign k1_high = 32'($signed({1'b0, k1}) * $signed(innovation_q[31:16]));
  assign k2_high = 32'($signed({1'b0, k2}) * $signed(innovation_q[31:16]));
  assign k1_low = k1 * innovation_q[15:0];
  assign k2_low = k2 * innovation_q[15:0];

  pru_clock_gate u_partial_clock_gate (
    .clk     (clk_core),
    .enable  (innovation_valid_q),
    .scan_en (scan_en),
    .gclk    (partial_gclk)
  );

  always_ff @(posedge partial_gclk) begin
    k1_high_q <= k1_high;
    k2_high_q <= k2_high;
    k1_low_q <= 16'(k1_low >> 16);
    k2_low_q <= 16'(k2_low >> 16);
  end

  // GAINS
  pru_clock_gate u_gain_clock_gate (
    .clk     (clk_core),
    .enable  (partial_valid_q),
    .scan_en (scan_en),
    .gclk    (gain_gclk)
  );

  always_ff @(posedge gain_gclk) begin
    gain1_q <= k1_high_q + {16'd0, k1_low_q};
    gain2_q <= k2_high_q + {16'd0, k2_low_q};
  end

  // STATE UPDATE
  pru_clock_gate u_state_clock_gate (
    .clk     (clk_core),
    .enable  (gain_valid_q),
    .scan_en (scan_en),
    .gclk    (state_gclk)
  );

  always_ff @(posedge state_gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      x1_q <= '0;
      x2_q <= '0;
    end else if (acquire_q) begin
      x1_q <= {measure_q, 8'd0};
      x2_q <= '0;
    end else begin
      x1_q <= predict_q + gain1_q;
      x2_q <= x2_q + gain2_q;
    end
  end

  assign x1 = x1_q;
  assign x2 = x2_q;

  // NCO PARTIAL PRODUCTS
  // x1 = x1_high * 2^16 + x1_low. Only product bits up to 32 (start) and 31 (step) are kept, so the high halves
  // need their low 17 and 16 product bits only.
  assign start_high = 17'($signed(x1_q[31:16]) * $signed({1'b0, distance_q}));
  assign start_low = x1_q[15:0] * distance_q;
  assign step_high = 16'(x1_q[31:16] * gate_spacing);
  assign step_low = x1_q[15:0] * gate_spacing;

  pru_clock_gate u_nco_partial_clock_gate (
    .clk     (clk_core),
    .enable  (state_valid_q),
    .scan_en (scan_en),
    .gclk    (nco_partial_gclk)
  );

  always_ff @(posedge nco_partial_gclk) begin
    start_high_q <= start_high;
    start_low_q <= 21'(start_low >> 9);
    step_high_q <= step_high;
    step_low_q <= 16'(step_low >> 8);
  end

  // NCO START AND STEP
  // The angles are still held by the burst analyzer, which takes no new burst before corr_valid.
  pru_clock_gate u_nco_clock_gate (
    .clk     (clk_core),
    .enable  (nco_partial_valid_q),
    .scan_en (scan_en),
    .gclk    (nco_gclk)
  );

  always_ff @(posedge nco_gclk) begin
    nco_start_q <= {start_high_q, 7'd0} + {3'd0, start_low_q};
    nco_step_q <= {step_high_q, 8'd0} + {8'd0, step_low_q};
    theta_h_hold_q <= theta_h;
    theta_v_hold_q <= theta_v;
  end

  assign nco_start = nco_start_q;
  assign nco_step = nco_step_q;
  assign theta_h_q = theta_h_hold_q;
  assign theta_v_q = theta_v_hold_q;

endmodule
