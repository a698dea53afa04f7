// Widths and pipeline depths shared by the PRU units.
package pru_pkg;

  // SPEED GRADE
  // The 90 MHz grade is built with PRU_GRADE_90 defined; without it the design is the 75 MHz grade.
`ifdef PRU_GRADE_90
  localparam bit GRADE_90 = 1'b1;
`else
  localparam bit GRADE_90 = 1'b0;
`endif

  // GATE PIPELINE
  localparam int GATE_PIPE_DEPTH = 7;     // gate input flops to rotator output flops, in clk_core edges
  localparam int TAG_WIDTH = 13;          // gate tag: see the field positions below
  localparam int TAG_GATE_LSB = 0;        // [8:0] gate index
  localparam int TAG_FIRST = 9;           // first-pulse path: write the product alone
  localparam int TAG_SEND = 10;           // the read word is a finished sum to send
  localparam int TAG_WRITE = 11;          // write the lane result back
  localparam int TAG_LAG = 12;            // the previous H of this gate is valid

  // CONFIGURATION SET
  localparam int CFG_WIDTH = 62;
  localparam int CFG_K2_LSB = 0;          // [15:0]
  localparam int CFG_K1_LSB = 16;         // [31:16]
  localparam int CFG_SPACING_LSB = 32;    // [39:32]
  localparam int CFG_DELAY_LSB = 40;      // [51:40]
  localparam int CFG_GATES_LSB = 52;      // [60:52] gates per pulse minus one
  localparam int CFG_ACQUIRE = 61;

  localparam logic [CFG_WIDTH-1:0] CFG_RESET = {1'b0, 9'h1FF, 12'd25, 8'd1, 16'h8000, 16'h199A};

  // STATUS SET (core to fabric)
  localparam int STATUS_WIDTH = 136;      // {dwell_pulses[7:0], dwell_count[15:0], x2[31:0], x1[31:0], pulse_error, gate_excess, mo_drop}

endpackage
