// Correction NCO, rotator phase indexes and the gate tag pipeline.
module pru_corr_nco
  import pru_pkg::*;
#(
  parameter int PHASOR_WIDTH = 10
) (
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    scan_en,
  input  logic [23:0]             nco_start,
  input  logic [23:0]             nco_step,
  input  logic [23:0]             theta_h_q,
  input  logic [23:0]             theta_v_q,
  input  logic                    gate_valid,
  input  logic                    gate_first,
  input  logic [55:0]             gate_data,      // {v_q, v_i, h_q, h_i}
  input  logic [TAG_WIDTH-1:0]    gate_tag,
  output logic                    phase_valid,
  output logic [PHASOR_WIDTH-1:0] phase_index_h,
  output logic [PHASOR_WIDTH-1:0] phase_index_v,
  output logic [55:0]             phase_data,
  output logic                    rot_valid,
  output logic [TAG_WIDTH-1:0]    rot_tag
);

  // Half a table step, so that the index is the phase rounded to W bits.
  localparam logic [23:0] ROUND = 24'd1 << (23 - PHASOR_WIDTH);

  logic [GATE_PIPE_DEPTH:1]                valid_q;
  logic [GATE_PIPE_DEPTH:1]                gclk;
  logic [GATE_PIPE_DEPTH:1][TAG_WIDTH-1:0] tag_q;
  logic [GATE_PIPE_DEPTH:1]                stage_enable;
  logic [GATE_PIPE_DEPTH:1][TAG_WIDTH-1:0] stage_tag;
  logic [23:0]                             nco_q;
  logic [55:0]                             nco_data_q;
  logic [23:0]                             phase_h;
  logic [23:0]                             phase_v;
  logic [PHASOR_WIDTH-1:0]                 index_h_q;
  logic [PHASOR_WIDTH-1:0]                 index_v_q;
  logic [55:0]                             index_data_q;
`ifdef PRU_GRADE_90
  logic [23:0]                             start_v_q;      // c0 + theta_V + ROUND
`endif

  // VALID PIPELINE
  assign stage_enable = {valid_q[GATE_PIPE_DEPTH-1:1], gate_valid};
  assign stage_tag = {tag_q[GATE_PIPE_DEPTH-1:1], gate_tag};

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= stage_enable;
    end
  end

  // STAGE CLOCKS AND TAGS
  // Stage s loads only when a gate enters it.
  for (genvar s = 1; s <= GATE_PIPE_DEPTH; s++) begin : g_stage
    pru_clock_gate u_clock_gate (
      .clk     (clk_core),
      .enable  (stage_enable[s]),
      .scan_en (scan_en),
      .gclk    (gclk[s])
    );

    logic [TAG_WIDTH-1:0] stage_tag_q;

    always_ff @(posedge gclk[s]) begin
      stage_tag_q <= stage_tag[s];
    end

    assign tag_q[s] = stage_tag_q;
  end

`ifdef PRU_GRADE_90
  // V START PHASE
  // theta_V and the rounding step join the start phase, so that the V index is the accumulator's top bits and no add
  // follows the loop. The tracker holds its results from corr_valid on, and gate 0 reaches the NCO two edges later,
  // so this register needs no enable.
  always_ff @(posedge clk_core) begin
    start_v_q <= nco_start + theta_v_q + ROUND;
  end

  // NCO
  // The accumulator's add is a Kogge-Stone carry tree whose levels are kept nets, so that synthesis keeps the tree and
  // the loop closes in one cycle with time to spare. An add left to synthesis is built only just fast enough.
  (* keep *) logic [22:0] carry_generate [6];   // carry out of each bit after each level
  logic [22:0]            carry_propagate [5];
  logic [23:0]            half_sum;
  logic [23:0]            nco_sum;

  assign half_sum = nco_q ^ nco_step;
  assign carry_generate[0] = nco_q[22:0] & nco_step[22:0];
  assign carry_propagate[0] = half_sum[22:0];

  for (genvar level = 0; level < 5; level++) begin : g_prefix
    assign carry_generate[level+1] = carry_generate[level]
                                   | (carry_propagate[level] & (carry_generate[level] << (1 << level)));
    if (level < 4) begin : g_propagate
      assign carry_propagate[level+1] = carry_propagate[level] & (carry_propagate[level] << (1 << level));
    end
  end

  assign nco_sum = half_sum ^ {carry_generate[5], 1'b0};

  always_ff @(posedge gclk[1]) begin
    if (gate_first) begin
      nco_q <= start_v_q;
    end else begin
      nco_q <= nco_sum;
    end
    nco_data_q <= gate_data;
  end

  // PHASE INDEXES
  assign phase_h = theta_h_q + ROUND;
  assign phase_v = nco_q;
`else
  // NCO
  always_ff @(posedge gclk[1]) begin
    if (gate_first) begin
      nco_q <= nco_start;
    end else begin
      nco_q <= nco_q + nco_step;
    end
    nco_data_q <= gate_data;
  end

  // PHASE INDEXES
  assign phase_h = theta_h_q + ROUND;
  assign phase_v = theta_v_q + nco_q + ROUND;
`endif

  always_ff @(posedge gclk[2]) begin
    index_h_q <= PHASOR_WIDTH'(phase_h >> (24 - PHASOR_WIDTH));
    index_v_q <= PHASOR_WIDTH'(phase_v >> (24 - PHASOR_WIDTH));
    index_data_q <= nco_data_q;
  end

  assign phase_valid = valid_q[2];
  assign phase_index_h = index_h_q;
  assign phase_index_v = index_v_q;
  assign phase_data = index_data_q;
  assign rot_valid = valid_q[GATE_PIPE_DEPTH];
  assign rot_tag = tag_q[GATE_PIPE_DEPTH];

endmodule
