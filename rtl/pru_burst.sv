// Burst analyzer: burst and lag-1 sums of both channels and their angles.
module pru_burst (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        smp_valid,
  input  logic [55:0] smp_data,     // {v_q, v_i, h_q, h_i}
  input  logic        smp_first,
  input  logic        smp_last,
  input  logic        smp_ok,
  output logic        ang_valid,
  output logic [23:0] theta_h,
  output logic [23:0] theta_v,
  output logic [23:0] alpha_h,
  output logic [23:0] alpha_v,
  output logic [7:0]  burst_len
);

`ifdef PRU_GRADE_90
  // PREFIX ADDER
  // Kogge-Stone carries for the accumulator loops. The burst sums use the low 21 bits.
  function automatic logic [35:0] add_fast(input logic [35:0] a, input logic [35:0] b);
    logic [35:0] propagate;
    logic [35:0] group_generate;
    logic [35:0] group_propagate;
    propagate = a ^ b;
    group_generate = a & b;
    group_propagate = propagate;
    for (int span = 1; span < 36; span = span * 2) begin
      for (int bit_index = 35; bit_index >= span; bit_index--) begin
        group_generate[bit_index] = group_generate[bit_index]
                                  | (group_propagate[bit_index] & group_generate[bit_index - span]);
        group_propagate[bit_index] = group_propagate[bit_index] & group_propagate[bit_index - span];
      end
    end
    return propagate ^ {group_generate[34:0], 1'b0};
  endfunction

`endif
  // Channel index 0 is H, 1 is V.
  logic               integrator_gclk;
  logic signed [13:0] sample_i [2];
  logic signed [13:0] sample_q [2];
  logic signed [13:0] prev_i_q [2];
  logic signed [13:0] prev_q_q [2];
  logic signed [20:0] sum_re_q [2];
  logic signed [20:0] sum_im_q [2];
  logic signed [35:0] lag_re_q [2];
  logic signed [35:0] lag_im_q [2];
  logic [7:0]         count_q;
  logic               close_q;
  logic               run_q;
  logic [7:0]         pair_q;
  logic               ang_valid_q;
  logic [27:0]        sum_x [2];
  logic [27:0]        sum_y [2];
  logic [27:0]        lag_x [2];
  logic [27:0]        lag_y [2];
  logic [23:0]        theta [2];
  logic [23:0]        alpha [2];
`ifdef PRU_GRADE_90
  logic signed [28:0] product_re_q [2];
  logic signed [28:0] product_im_q [2];
  logic signed [35:0] lag_re [2];
  logic signed [35:0] lag_im [2];
`endif

  assign sample_i[0] = smp_data[13:0];
  assign sample_q[0] = smp_data[27:14];
  assign sample_i[1] = smp_data[41:28];
  assign sample_q[1] = smp_data[55:42];

`ifdef PRU_GRADE_90
  // INTEGRATORS
  // Each lag-1 product is registered with its sample and added in at the next sample, so that the accumulator loop is
  // a plain add. The product of the last sample is added where the CORDICs load, and the first sample clears it.
`else
  // INTEGRATORS
  // Each lag-1 term is multiplied and added in the cycle its sample arrives, so every sum closes one edge after
  // the last sample. The accumulator is one more row of the product tree.
`endif
  pru_clock_gate u_integrator_clock_gate (
    .clk     (clk_core),
    .enable  (smp_valid),
    .scan_en (scan_en),
    .gclk    (integrator_gclk)
  );

`ifdef PRU_GRADE_90
  always_ff @(posedge integrator_gclk) begin
    for (int c = 0; c < 2; c++) begin
      prev_i_q[c] <= sample_i[c];
      prev_q_q[c] <= sample_q[c];
      if (smp_first) begin
        sum_re_q[c] <= 21'(sample_i[c]);
        sum_im_q[c] <= 21'(sample_q[c]);
        lag_re_q[c] <= '0;
        lag_im_q[c] <= '0;
        product_re_q[c] <= '0;
        product_im_q[c] <= '0;
      end else begin
        sum_re_q[c] <= 21'(add_fast(36'(sum_re_q[c]), 36'(sample_i[c])));
        sum_im_q[c] <= 21'(add_fast(36'(sum_im_q[c]), 36'(sample_q[c])));
        lag_re_q[c] <= add_fast(lag_re_q[c], 36'(product_re_q[c]));
        lag_im_q[c] <= add_fast(lag_im_q[c], 36'(product_im_q[c]));
        product_re_q[c] <= 29'(sample_i[c] * prev_i_q[c]) + 29'(sample_q[c] * prev_q_q[c]);
        product_im_q[c] <= 29'(sample_q[c] * prev_i_q[c]) - 29'(sample_i[c] * prev_q_q[c]);
      end
    end
  end
`else
  always_ff @(posedge integrator_gclk) begin
    for (int c = 0; c < 2; c++) begin
      prev_i_q[c] <= sample_i[c];
      prev_q_q[c] <= sample_q[c];
      if (smp_first) begin
        sum_re_q[c] <= 21'(sample_i[c]);
        sum_im_q[c] <= 21'(sample_q[c]);
        lag_re_q[c] <= '0;
        lag_im_q[c] <= '0;
      end else begin
        sum_re_q[c] <= sum_re_q[c] + 21'(sample_i[c]);
        sum_im_q[c] <= sum_im_q[c] + 21'(sample_q[c]);
        lag_re_q[c] <= lag_re_q[c] + 36'(sample_i[c] * prev_i_q[c]) + 36'(sample_q[c] * prev_q_q[c]);
        lag_im_q[c] <= lag_im_q[c] + 36'(sample_q[c] * prev_i_q[c]) - 36'(sample_i[c] * prev_q_q[c]);
      end
    end
  end
`endif

  // BURST LENGTH
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      count_q <= '0;
    end else if (smp_valid) begin
      if (smp_first) begin
        count_q <= 8'd1;
      end else begin
        count_q <= count_q + 8'd1;
      end
    end
  end

  assign burst_len = count_q;

  // CORDIC SEQUENCE
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      close_q <= 1'b0;
      run_q <= 1'b0;
      pair_q <= '0;
      ang_valid_q <= 1'b0;
    end else begin
      close_q <= smp_last & smp_ok;
      ang_valid_q <= run_q & pair_q[7];
      if (close_q) begin
        run_q <= 1'b1;
        pair_q <= 8'd1;
      end else if (run_q) begin
        run_q <= !pair_q[7];
        pair_q <= pair_q << 1;
      end
    end
  end

  assign ang_valid = ang_valid_q;

`ifdef PRU_GRADE_90
  // Each CORDIC takes its own copy of the pair, which selects over a hundred shifter taps in each of them. The
  // copies need no reset, because a CORDIC uses its pair only after a load.
  logic [7:0] cordic_pair_q [4];

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < 4; k++) begin
      if (close_q) begin
        cordic_pair_q[k] <= 8'd1;
      end else if (run_q) begin
        cordic_pair_q[k] <= cordic_pair_q[k] << 1;
      end
    end
  end
`endif

  // CORDIC INPUTS
  // Burst sums are scaled up by 2^4, lag-1 sums down by 2^10, both to 28 bits.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      sum_x[c] = {{3{sum_re_q[c][20]}}, sum_re_q[c], 4'b0000};
      sum_y[c] = {{3{sum_im_q[c][20]}}, sum_im_q[c], 4'b0000};
`ifdef PRU_GRADE_90
      lag_re[c] = lag_re_q[c] + 36'(product_re_q[c]);
      lag_im[c] = lag_im_q[c] + 36'(product_im_q[c]);
      lag_x[c] = {{2{lag_re[c][35]}}, lag_re[c][35:10]};
      lag_y[c] = {{2{lag_im[c][35]}}, lag_im[c][35:10]};
`else
      lag_x[c] = {{2{lag_re_q[c][35]}}, lag_re_q[c][35:10]};
      lag_y[c] = {{2{lag_im_q[c][35]}}, lag_im_q[c][35:10]};
`endif
    end
  end

  // ANGLES
  pru_cordic u_cordic_theta_h (
    .clk_core (clk_core),
    .scan_en  (scan_en),
    .load     (close_q),
    .run      (run_q),
`ifdef PRU_GRADE_90
    .pair     (cordic_pair_q[0]),
`else
    .pair     (pair_q),
`endif
    .x_in     (sum_x[0]),
    .y_in     (sum_y[0]),
    .angle    (theta[0])
  );

  pru_cordic u_cordic_theta_v (
    .clk_core (clk_core),
    .scan_en  (scan_en),
    .load     (close_q),
    .run      (run_q),
`ifdef PRU_GRADE_90
    .pair     (cordic_pair_q[1]),
`else
    .pair     (pair_q),
`endif
    .x_in     (sum_x[1]),
    .y_in     (sum_y[1]),
    .angle    (theta[1])
  );

  pru_cordic u_cordic_alpha_h (
    .clk_core (clk_core),
    .scan_en  (scan_en),
    .load     (close_q),
    .run      (run_q),
`ifdef PRU_GRADE_90
    .pair     (cordic_pair_q[2]),
`else
    .pair     (pair_q),
`endif
    .x_in     (lag_x[0]),
    .y_in     (lag_y[0]),
    .angle    (alpha[0])
  );

  pru_cordic u_cordic_alpha_v (
    .clk_core (clk_core),
    .scan_en  (scan_en),
    .load     (close_q),
    .run      (run_q),
`ifdef PRU_GRADE_90
    .pair     (cordic_pair_q[3]),
`else
    .pair     (pair_q),
`endif
    .x_in     (lag_x[1]),
    .y_in     (lag_y[1]),
    .angle    (alpha[1])
  );

  assign theta_h = theta[0];
  assign theta_v = theta[1];
  assign alpha_h = alpha[0];
  assign alpha_v = alpha[1];

endmodule
