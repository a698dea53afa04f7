// Covariance lane: one term of x times conj(y) accumulated per gate in its own SRAM.
module pru_lane
  import pru_pkg::*;
#(
  parameter string KIND = "hh"
) (
  input  logic                 clk_core,
  input  logic                 rst_core_n,
  input  logic                 scan_en,
  input  logic                 rot_valid,
  input  logic [TAG_WIDTH-1:0] rot_tag,
  input  logic [11:0]          x_i,
  input  logic [11:0]          x_q,
  input  logic [11:0]          y_i,
  input  logic [11:0]          y_q,
  output logic [31:0]          finished
);

  // The power and real lanes form x_i y_i + x_q y_q, the imaginary lanes x_q y_i - x_i y_q.
  localparam bit IMAGINARY = KIND == "hv_im" || KIND == "r1_im";

  logic pipeline_gclk;
  logic valid1_q;
  logic valid2_q;
  logic write3_q;

  // EDGE 0: READ ADDRESS
  logic       read0;
  logic [8:0] gate0;

  assign read0 = rot_valid && (rot_tag[TAG_SEND] || !rot_tag[TAG_FIRST]);
  assign gate0 = rot_tag[TAG_GATE_LSB +: 9];

`ifdef PRU_GRADE_90
  // EDGE 1: OPERANDS
  // The cohered samples fan out along the spine to every lane, so each lane registers them before it multiplies.
  logic signed [11:0] operand_a;
  logic signed [11:0] operand_b;
  logic signed [11:0] operand_c;
  logic signed [11:0] operand_d;
  logic signed [11:0] operand_a_q;
  logic signed [11:0] operand_b_q;
  logic signed [11:0] operand_c_q;
  logic signed [11:0] operand_d_q;
  logic               first1_q;
  logic               write1_q;
  logic [8:0]         gate1_q;

  if (IMAGINARY) begin : g_imaginary
    assign operand_a = x_q;
    assign operand_c = x_i;
  end else begin : g_real
    assign operand_a = x_i;
    assign operand_c = x_q;
  end

  assign operand_b = y_i;
  assign operand_d = y_q;

  always_ff @(posedge pipeline_gclk) begin
    operand_a_q <= operand_a;
    operand_b_q <= operand_b;
    operand_c_q <= operand_c;
    operand_d_q <= operand_d;
    first1_q <= rot_tag[TAG_FIRST];
    write1_q <= rot_tag[TAG_WRITE];
    gate1_q <= gate0;
  end

  // EDGE 2: PARTIAL PRODUCTS AND READ CAPTURE
  // Each product is split on the y operand into a signed upper and an unsigned lower half of six bits. The read word
  // leaves the macro after the falling edge, so its capture register has no logic in front.
  logic signed [17:0] ab_low_q;
  logic signed [17:0] ab_high_q;
  logic signed [17:0] cd_low_q;
  logic signed [17:0] cd_high_q;
  logic [31:0]        read_q;
  logic [31:0]        dout1;
  logic               first2_q;
  logic               write2_q;
  logic [8:0]         gate2_q;

  always_ff @(posedge pipeline_gclk) begin
    ab_low_q <= 18'(operand_a_q) * 18'($signed({1'b0, operand_b_q[5:0]}));
    ab_high_q <= 18'(operand_a_q) * 18'($signed(operand_b_q[11:6]));
    cd_low_q <= 18'(operand_c_q) * 18'($signed({1'b0, operand_d_q[5:0]}));
    cd_high_q <= 18'(operand_c_q) * 18'($signed(operand_d_q[11:6]));
    read_q <= dout1;
    first2_q <= first1_q;
    write2_q <= write1_q;
    gate2_q <= gate1_q;
  end

  assign finished = read_q;

  // EDGE 3: PRODUCT AND BASE
  logic signed [24:0] ab_product;
  logic signed [24:0] cd_product;
  logic signed [24:0] product_d;
  logic signed [24:0] product_q;
  logic [31:0]        base_q;
  logic [8:0]         gate3_q;

  assign ab_product = 25'(ab_low_q) + (25'(ab_high_q) <<< 6);
  assign cd_product = 25'(cd_low_q) + (25'(cd_high_q) <<< 6);

  if (IMAGINARY) begin : g_difference
    assign product_d = ab_product - cd_product;
  end else begin : g_sum
    assign product_d = ab_product + cd_product;
  end

  always_ff @(posedge pipeline_gclk) begin
    product_q <= product_d;
    base_q <= first2_q ? 32'd0 : read_q;
    gate3_q <= gate2_q;
  end

  // EDGE 4: SUM
  logic [31:0] sum_q;
  logic [8:0]  gate4_q;

  always_ff @(posedge pipeline_gclk) begin
    sum_q <= base_q + 32'(product_q);
    gate4_q <= gate3_q;
  end

  // VALID PIPELINE
  logic write4_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      valid1_q <= 1'b0;
      valid2_q <= 1'b0;
      write3_q <= 1'b0;
      write4_q <= 1'b0;
    end else begin
      valid1_q <= rot_valid;
      valid2_q <= valid1_q;
      write3_q <= valid2_q && write2_q;
      write4_q <= write3_q;
    end
  end

  // The sum stage loads only for a gate that is written back, because no other gate reads its sum.
  pru_clock_gate u_clock_gate (
    .clk     (clk_core),
    .enable  (rot_valid || valid1_q || valid2_q || write3_q),
    .scan_en (scan_en),
    .gclk    (pipeline_gclk)
  );

  // EDGE 5: WRITE-BACK
  pru_sram u_sram (
    .clk    (clk_core),
    .csb0   (!write4_q),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (gate4_q),
    .din0   (sum_q),
    .csb1   (!read0),
    .addr1  (gate0),
    .dout1  (dout1)
  );
`else
  // EDGE 1: PARTIAL PRODUCTS
  // Each product is split on the y operand into a signed upper and an unsigned lower half of six bits, so that the
  // multiply spreads over two stages.
  logic signed [11:0] operand_a;
  logic signed [11:0] operand_b;
  logic signed [11:0] operand_c;
  logic signed [11:0] operand_d;
  logic signed [17:0] ab_low_d;
  logic signed [17:0] ab_high_d;
  logic signed [17:0] cd_low_d;
  logic signed [17:0] cd_high_d;
  logic signed [17:0] ab_low_q;
  logic signed [17:0] ab_high_q;
  logic signed [17:0] cd_low_q;
  logic signed [17:0] cd_high_q;
  logic               first1_q;
  logic               write1_q;
  logic [8:0]         gate1_q;

  if (IMAGINARY) begin : g_imaginary
    assign operand_a = x_q;
    assign operand_c = x_i;
  end else begin : g_real
    assign operand_a = x_i;
    assign operand_c = x_q;
  end

  assign operand_b = y_i;
  assign operand_d = y_q;

  assign ab_low_d = 18'(operand_a) * 18'($signed({1'b0, operand_b[5:0]}));
  assign ab_high_d = 18'(operand_a) * 18'($signed(operand_b[11:6]));
  assign cd_low_d = 18'(operand_c) * 18'($signed({1'b0, operand_d[5:0]}));
  assign cd_high_d = 18'(operand_c) * 18'($signed(operand_d[11:6]));

  always_ff @(posedge pipeline_gclk) begin
    ab_low_q <= ab_low_d;
    ab_high_q <= ab_high_d;
    cd_low_q <= cd_low_d;
    cd_high_q <= cd_high_d;
    first1_q <= rot_tag[TAG_FIRST];
    write1_q <= rot_tag[TAG_WRITE];
    gate1_q <= gate0;
  end

  // EDGE 2: PRODUCT AND READ CAPTURE
  // The read word leaves the macro after the falling edge, so its capture register has no logic in front.
  logic signed [24:0] ab_product;
  logic signed [24:0] cd_product;
  logic signed [24:0] product_d;
  logic signed [24:0] product_q;
  logic [31:0]        read_q;
  logic [31:0]        dout1;
  logic               first2_q;
  logic               write2_q;
  logic [8:0]         gate2_q;

  assign ab_product = 25'(ab_low_q) + (25'(ab_high_q) <<< 6);
  assign cd_product = 25'(cd_low_q) + (25'(cd_high_q) <<< 6);

  if (IMAGINARY) begin : g_difference
    assign product_d = ab_product - cd_product;
  end else begin : g_sum
    assign product_d = ab_product + cd_product;
  end

  always_ff @(posedge pipeline_gclk) begin
    product_q <= product_d;
    read_q <= dout1;
    first2_q <= first1_q;
    write2_q <= write1_q;
    gate2_q <= gate1_q;
  end

  assign finished = read_q;

  // EDGE 3: SUM
  logic [31:0] base;
  logic [31:0] sum_q;
  logic [8:0]  gate3_q;

  assign base = first2_q ? 32'd0 : read_q;

  always_ff @(posedge pipeline_gclk) begin
    sum_q <= base + 32'(product_q);
    gate3_q <= gate2_q;
  end

  // VALID PIPELINE
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      valid1_q <= 1'b0;
      valid2_q <= 1'b0;
      write3_q <= 1'b0;
    end else begin
      valid1_q <= rot_valid;
      valid2_q <= valid1_q;
      write3_q <= valid2_q && write2_q;
    end
  end

  pru_clock_gate u_clock_gate (
    .clk     (clk_core),
    .enable  (rot_valid || valid1_q || valid2_q),
    .scan_en (scan_en),
    .gclk    (pipeline_gclk)
  );

  // EDGE 4: WRITE-BACK
  pru_sram u_sram (
    .clk    (clk_core),
    .csb0   (!write3_q),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (gate3_q),
    .din0   (sum_q),
    .csb1   (!read0),
    .addr1  (gate0),
    .dout1  (dout1)
  );
`endif

endmodule
