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
  input  logic        corr_bypass,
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

`ifdef PRU_GRADE_90
  // PREFIX ADDER
  // Kogge-Stone carries for the state update, which is a loop, and for the prediction and innovation ahead of it.
  function automatic logic [31:0] add_fast(input logic [31:0] a, input logic [31:0] b, input logic carry_in);
    logic [31:0] propagate;
    logic [31:0] group_generate;
    logic [31:0] group_propagate;
    propagate = a ^ b;
    group_generate = a & b;
    group_generate[0] = group_generate[0] | (propagate[0] & carry_in);
    group_propagate = propagate;
    for (int span = 1; span < 32; span = span * 2) begin
      for (int bit_index = 31; bit_index >= span; bit_index--) begin
        group_generate[bit_index] = group_generate[bit_index]
                                  | (group_propagate[bit_index] & group_generate[bit_index - span]);
        group_propagate[bit_index] = group_propagate[bit_index] & group_propagate[bit_index - span];
      end
    end
    return propagate ^ {group_generate[30:0], carry_in};
  endfunction

`endif
  // Each step loads its own registers once a pulse, on its own gated clock.
  logic        measure_gclk;
  logic        innovation_gclk;
  logic        partial_gclk;
  logic        gain_gclk;
  logic        state_gclk;
  logic        nco_partial_gclk;
  logic        nco_gclk;
`ifdef PRU_GRADE_90
  logic        combine_gclk;
  logic        combine_valid_q;
`endif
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
`ifndef PRU_GRADE_90
  logic [31:0] k1_high;
  logic [31:0] k2_high;
  logic [31:0] k1_low;
  logic [31:0] k2_low;
`endif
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
`ifdef PRU_GRADE_90
  logic [23:0] k1_high_upper_q;  // K1[15:8] * e_high
  logic [23:0] k1_high_lower_q;  // K1[7:0] * e_high
  logic [23:0] k1_low_upper_q;   // K1[15:8] * e_low
  logic [15:0] k1_low_lower_q;   // (K1[7:0] * e_low) >> 8
  logic [23:0] k2_high_upper_q;
  logic [23:0] k2_high_lower_q;
  logic [23:0] k2_low_upper_q;
  logic [15:0] k2_low_lower_q;
`endif

  // STEP SEQUENCE
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      measure_valid_q <= 1'b0;
      innovation_valid_q <= 1'b0;
      partial_valid_q <= 1'b0;
      gain_valid_q <= 1'b0;
`ifdef PRU_GRADE_90
      combine_valid_q <= 1'b0;
`endif
      state_valid_q <= 1'b0;
      nco_partial_valid_q <= 1'b0;
      corr_valid_q <= 1'b0;
      tracking_q <= 1'b0;
    end else begin
      measure_valid_q <= ang_valid;
      innovation_valid_q <= measure_valid_q;
      partial_valid_q <= innovation_valid_q;
`ifdef PRU_GRADE_90
      combine_valid_q <= partial_valid_q;
      gain_valid_q <= combine_valid_q;
`else
      gain_valid_q <= partial_valid_q;
`endif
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
`ifdef PRU_GRADE_90
    predict_q <= add_fast(x1_q, x2_q, 1'b0);
`else
    predict_q <= x1_q + x2_q;
`endif
    distance_q <= corr_bypass ? 14'd0 : {1'b0, gate_delay, 1'b0} + {6'd0, burst_len} - 14'd1;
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
`ifdef PRU_GRADE_90
    innovation_q <= add_fast({measure_q, 8'd0}, ~predict_q, 1'b1);
`else
    innovation_q <= {measure_q, 8'd0} - predict_q;
`endif
  end

`ifdef PRU_GRADE_90
  // GAIN PARTIAL PRODUCTS
  // K is split into bytes as well as e, so that each product is 8 by 16 bits. Exactly,
  // K * e_high = K_upper * e_high * 2^8 + K_lower * e_high, and
  // (K * e_low) >> 16 = (K_upper * e_low + ((K_lower * e_low) >> 8)) >> 8.
  pru_clock_gate u_partial_clock_gate (
    .clk     (clk_core),
    .enable  (innovation_valid_q),
    .scan_en (scan_en),
    .gclk    (partial_gclk)
  );

  always_ff @(posedge partial_gclk) begin
    k1_high_upper_q <= 24'($signed({1'b0, k1[15:8]}) * $signed(innovation_q[31:16]));
    k1_high_lower_q <= 24'($signed({1'b0, k1[7:0]}) * $signed(innovation_q[31:16]));
    k1_low_upper_q <= k1[15:8] * innovation_q[15:0];
    k1_low_lower_q <= 16'((k1[7:0] * 24'(innovation_q[15:0])) >> 8);
    k2_high_upper_q <= 24'($signed({1'b0, k2[15:8]}) * $signed(innovation_q[31:16]));
    k2_high_lower_q <= 24'($signed({1'b0, k2[7:0]}) * $signed(innovation_q[31:16]));
    k2_low_upper_q <= k2[15:8] * innovation_q[15:0];
    k2_low_lower_q <= 16'((k2[7:0] * 24'(innovation_q[15:0])) >> 8);
  end

  // PARTIAL SUMS
  pru_clock_gate u_combine_clock_gate (
    .clk     (clk_core),
    .enable  (partial_valid_q),
    .scan_en (scan_en),
    .gclk    (combine_gclk)
  );

  always_ff @(posedge combine_gclk) begin
    k1_high_q <= {k1_high_upper_q, 8'd0} + 32'($signed(k1_high_lower_q));
    k1_low_q <= 16'((k1_low_upper_q + 24'(k1_low_lower_q)) >> 8);
    k2_high_q <= {k2_high_upper_q, 8'd0} + 32'($signed(k2_high_lower_q));
    k2_low_q <= 16'((k2_low_upper_q + 24'(k2_low_lower_q)) >> 8);
  end

  // GAINS
  pru_clock_gate u_gain_clock_gate (
    .clk     (clk_core),
    .enable  (combine_valid_q),
    .scan_en (scan_en),
    .gclk    (gain_gclk)
  );

  always_ff @(posedge gain_gclk) begin
    gain1_q <= k1_high_q + {16'd0, k1_low_q};
    gain2_q <= k2_high_q + {16'd0, k2_low_q};
  end

`else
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
`endif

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
`ifdef PRU_GRADE_90
      x1_q <= add_fast(predict_q, gain1_q, 1'b0);
      x2_q <= add_fast(x2_q, gain2_q, 1'b0);
`else
      x1_q <= predict_q + gain1_q;
      x2_q <= x2_q + gain2_q;
`endif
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
