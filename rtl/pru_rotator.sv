// Cohering rotator: one channel times the conjugate of its phasor, rounded to 12 bits.
module pru_rotator #(
  parameter int PHASOR_WIDTH = 10
) (
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  logic [PHASOR_WIDTH-1:0] in_index,
  input  logic [13:0]             in_i,
  input  logic [13:0]             in_q,
  output logic [11:0]             out_i,
  output logic [11:0]             out_q
);

  localparam int W = PHASOR_WIDTH;
  localparam int PRODUCT_WIDTH = W + 13;    // |sample * phasor part| < 2^13 * 2^(W-1)

  logic                            magnitude_gclk;
  logic                            phasor_gclk;
  logic                            product_gclk;
  logic                            sum_gclk;
  logic                            round_gclk;
  logic                            magnitude_valid_q;
  logic                            phasor_valid_q;
  logic                            product_valid_q;
  logic                            sum_valid_q;
  logic [W-2:0]                    cos_mag;
  logic [W-2:0]                    sin_mag;
  logic [1:0]                      quadrant;
  logic [W-2:0]                    re_mag_q;
  logic [W-2:0]                    im_mag_q;
  logic                            re_negate_q;
  logic                            im_negate_q;
  logic signed [13:0]              magnitude_i_q;
  logic signed [13:0]              magnitude_q_q;
  logic signed [W-1:0]             phasor_re_q;
  logic signed [W-1:0]             phasor_im_q;
  logic signed [13:0]              phasor_i_q;
  logic signed [13:0]              phasor_q_q;
`ifdef PRU_GRADE_90
  localparam int LOW_WIDTH = W / 2;                 // unsigned lower half of a phasor part
  localparam int PART_WIDTH = 14 + W - LOW_WIDTH;   // sample times the signed upper half

  logic signed [PART_WIDTH-1:0]    i_re_high_q;
  logic signed [PART_WIDTH-1:0]    i_re_low_q;
  logic signed [PART_WIDTH-1:0]    q_im_high_q;
  logic signed [PART_WIDTH-1:0]    q_im_low_q;
  logic signed [PART_WIDTH-1:0]    q_re_high_q;
  logic signed [PART_WIDTH-1:0]    q_re_low_q;
  logic signed [PART_WIDTH-1:0]    i_im_high_q;
  logic signed [PART_WIDTH-1:0]    i_im_low_q;
`else
  logic signed [PRODUCT_WIDTH-1:0] i_re_q;      // I * P_re
  logic signed [PRODUCT_WIDTH-1:0] q_im_q;      // Q * P_im
  logic signed [PRODUCT_WIDTH-1:0] q_re_q;      // Q * P_re
  logic signed [PRODUCT_WIDTH-1:0] i_im_q;      // I * P_im
`endif
  logic [PRODUCT_WIDTH-1:0]        re_sum;
  logic [PRODUCT_WIDTH-1:0]        im_sum;
  logic [12:0]                     re_sum_q;    // sum >> W
  logic [12:0]                     im_sum_q;
  logic [12:0]                     re_round;
  logic [12:0]                     im_round;
  logic [11:0]                     out_i_q;
  logic [11:0]                     out_q_q;

  // VALID PIPELINE
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      magnitude_valid_q <= 1'b0;
      phasor_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
      sum_valid_q <= 1'b0;
    end else begin
      magnitude_valid_q <= in_valid;
      phasor_valid_q <= magnitude_valid_q;
      product_valid_q <= phasor_valid_q;
      sum_valid_q <= product_valid_q;
    end
  end

  // TABLE LOOKUP
  pru_phasor_table #(
    .PHASOR_WIDTH (W)
  ) u_table (
    .entry   (in_index[W-3:0]),
    .cos_mag (cos_mag),
    .sin_mag (sin_mag)
  );

  assign quadrant = in_index[W-1:W-2];

  pru_clock_gate u_magnitude_clock_gate (
    .clk     (clk_core),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (magnitude_gclk)
  );

  // Quadrants 1 and 3 swap the parts. Quadrants 1 and 2 negate the real part, 2 and 3 the imaginary part.
  always_ff @(posedge magnitude_gclk) begin
    re_mag_q <= quadrant[0] ? sin_mag : cos_mag;
    im_mag_q <= quadrant[0] ? cos_mag : sin_mag;
    re_negate_q <= quadrant[0] ^ quadrant[1];
    im_negate_q <= quadrant[1];
    magnitude_i_q <= in_i;
    magnitude_q_q <= in_q;
  end

  // PHASOR
  pru_clock_gate u_phasor_clock_gate (
    .clk     (clk_core),
    .enable  (magnitude_valid_q),
    .scan_en (scan_en),
    .gclk    (phasor_gclk)
  );

  always_ff @(posedge phasor_gclk) begin
    phasor_re_q <= re_negate_q ? -$signed({1'b0, re_mag_q}) : $signed({1'b0, re_mag_q});
    phasor_im_q <= im_negate_q ? -$signed({1'b0, im_mag_q}) : $signed({1'b0, im_mag_q});
    phasor_i_q <= magnitude_i_q;
    phasor_q_q <= magnitude_q_q;
  end

  // PRODUCTS
  pru_clock_gate u_product_clock_gate (
    .clk     (clk_core),
    .enable  (phasor_valid_q),
    .scan_en (scan_en),
    .gclk    (product_gclk)
  );

`ifdef PRU_GRADE_90
  // Each phasor part is split into a signed upper and an unsigned lower half, and the sum stage adds the four
  // partial products of each result, so that the multiply spreads over the product and sum stages and the rotator
  // keeps its depth.
  logic signed [W-LOW_WIDTH-1:0] re_high;
  logic signed [W-LOW_WIDTH-1:0] im_high;
  logic signed [LOW_WIDTH:0]     re_low;
  logic signed [LOW_WIDTH:0]     im_low;

  assign re_high = phasor_re_q[W-1:LOW_WIDTH];
  assign im_high = phasor_im_q[W-1:LOW_WIDTH];
  assign re_low = $signed({1'b0, phasor_re_q[LOW_WIDTH-1:0]});
  assign im_low = $signed({1'b0, phasor_im_q[LOW_WIDTH-1:0]});

  always_ff @(posedge product_gclk) begin
    i_re_high_q <= PART_WIDTH'(phasor_i_q * re_high);
    i_re_low_q <= PART_WIDTH'(phasor_i_q * re_low);
    q_im_high_q <= PART_WIDTH'(phasor_q_q * im_high);
    q_im_low_q <= PART_WIDTH'(phasor_q_q * im_low);
    q_re_high_q <= PART_WIDTH'(phasor_q_q * re_high);
    q_re_low_q <= PART_WIDTH'(phasor_q_q * re_low);
    i_im_high_q <= PART_WIDTH'(phasor_i_q * im_high);
    i_im_low_q <= PART_WIDTH'(phasor_i_q * im_low);
  end

  // SUMS
  // Bits below W never reach the rounded result, because the rounding constant is 2^W.
  assign re_sum = (PRODUCT_WIDTH'(i_re_high_q) <<< LOW_WIDTH) + PRODUCT_WIDTH'(i_re_low_q)
                + (PRODUCT_WIDTH'(q_im_high_q) <<< LOW_WIDTH) + PRODUCT_WIDTH'(q_im_low_q);
  assign im_sum = (PRODUCT_WIDTH'(q_re_high_q) <<< LOW_WIDTH) + PRODUCT_WIDTH'(q_re_low_q)
                - (PRODUCT_WIDTH'(i_im_high_q) <<< LOW_WIDTH) - PRODUCT_WIDTH'(i_im_low_q);
`else
  always_ff @(posedge product_gclk) begin
    i_re_q <= PRODUCT_WIDTH'(phasor_i_q * phasor_re_q);
    q_im_q <= PRODUCT_WIDTH'(phasor_q_q * phasor_im_q);
    q_re_q <= PRODUCT_WIDTH'(phasor_q_q * phasor_re_q);
    i_im_q <= PRODUCT_WIDTH'(phasor_i_q * phasor_im_q);
  end

  // SUMS
  // Bits below W never reach the rounded result, because the rounding constant is 2^W.
  assign re_sum = i_re_q + q_im_q;
  assign im_sum = q_re_q - i_im_q;
`endif

  pru_clock_gate u_sum_clock_gate (
    .clk     (clk_core),
    .enable  (product_valid_q),
    .scan_en (scan_en),
    .gclk    (sum_gclk)
  );

  always_ff @(posedge sum_gclk) begin
    re_sum_q <= 13'(re_sum >> W);
    im_sum_q <= 13'(im_sum >> W);
  end

  // ROUNDING
  assign re_round = re_sum_q + 13'd1;
  assign im_round = im_sum_q + 13'd1;

  pru_clock_gate u_round_clock_gate (
    .clk     (clk_core),
    .enable  (sum_valid_q),
    .scan_en (scan_en),
    .gclk    (round_gclk)
  );

  always_ff @(posedge round_gclk) begin
    out_i_q <= 12'(re_round >> 1);
    out_q_q <= 12'(im_round >> 1);
  end

  assign out_i = out_i_q;
  assign out_q = out_q_q;

endmodule
