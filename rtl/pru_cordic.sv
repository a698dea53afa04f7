// Vectoring CORDIC giving the angle of a vector in turns, two iterations a cycle.
module pru_cordic (
  input  logic        clk_core,
  input  logic        scan_en,
  input  logic        load,         // pre-rotate x_in and y_in at the next edge
  input  logic        run,          // iterate at the next edge
  input  logic [7:0]  pair,         // one-hot: iterations 2c and 2c + 1
  input  logic [27:0] x_in,
  input  logic [27:0] y_in,
  output logic [23:0] angle
);

  // ITERATION ANGLES
  // a_i = round(2^24 * atan(2^-i) / (2 * pi)), even and odd i
  localparam logic [23:0] ATAN_EVEN [8] = '{
    24'd2097152, 24'd654136, 24'd166669, 24'd41718, 24'd10430, 24'd2608, 24'd652, 24'd163
  };
  localparam logic [23:0] ATAN_ODD [8] = '{
    24'd1238021, 24'd332050, 24'd83416, 24'd20860, 24'd5215, 24'd1304, 24'd326, 24'd81
  };
  localparam logic [23:0] HALF_TURN = 24'h80_0000;

`ifdef PRU_GRADE_90
  // PREFIX ADDER
  // The two angle sums are written out as Kogge-Stone adders, so that synthesis cannot fold them into one add
  // behind the choice.
  function automatic logic [23:0] add_carry(input logic [23:0] a, input logic [23:0] b, input logic carry_in);
    logic [23:0] propagate;
    logic [23:0] group_generate;
    logic [23:0] group_propagate;
    propagate = a ^ b;
    group_generate = a & b;
    group_generate[0] = group_generate[0] | (propagate[0] & carry_in);
    group_propagate = propagate;
    for (int span = 1; span < 24; span = span * 2) begin
      for (int bit_index = 23; bit_index >= span; bit_index--) begin
        group_generate[bit_index] = group_generate[bit_index]
                                  | (group_propagate[bit_index] & group_generate[bit_index - span]);
        group_propagate[bit_index] = group_propagate[bit_index] & group_propagate[bit_index - span];
      end
    end
    return propagate ^ {group_generate[22:0], carry_in};
  endfunction
`endif

  logic               gclk;
  logic signed [27:0] x_q;
  logic signed [27:0] y_q;
  logic [23:0]        z_q;
  logic               flip;
  logic signed [27:0] x_start;
  logic signed [27:0] y_start;
  logic [23:0]        z_start;
  logic signed [27:0] x_shift_even;
  logic signed [27:0] y_shift_even;
  logic [23:0]        atan_even;
  logic signed [27:0] x_mid;
  logic signed [27:0] y_mid;
  logic [23:0]        z_mid;
  logic signed [27:0] x_shift_odd;
  logic signed [27:0] y_shift_odd;
  logic [23:0]        atan_odd;
  logic signed [27:0] x_next;
  logic signed [27:0] y_next;
  logic [23:0]        z_next;

  // PRE-ROTATION
  assign flip = x_in[27];
  assign x_start = flip ? -$signed(x_in) : $signed(x_in);
  assign y_start = flip ? -$signed(y_in) : $signed(y_in);
  assign z_start = flip ? HALF_TURN : '0;

  // SHIFT AND ANGLE SELECT
  // The one-hot pair turns each shifter into an AND-OR of eight taps.
  always_comb begin
    x_shift_even = '0;
    y_shift_even = '0;
    atan_even = '0;
    for (int c = 0; c < 8; c++) begin
      if (pair[c]) begin
        x_shift_even = x_shift_even | (x_q >>> (2 * c));
        y_shift_even = y_shift_even | (y_q >>> (2 * c));
        atan_even = atan_even | ATAN_EVEN[c];
      end
    end
  end

  // ITERATION 2c
  always_comb begin
    if (y_q[27]) begin
      x_mid = x_q - y_shift_even;
      y_mid = y_q + x_shift_even;
      z_mid = z_q - atan_even;
    end else begin
      x_mid = x_q + y_shift_even;
      y_mid = y_q - x_shift_even;
      z_mid = z_q + atan_even;
    end
  end

  always_comb begin
    x_shift_odd = '0;
    y_shift_odd = '0;
    atan_odd = '0;
    for (int c = 0; c < 8; c++) begin
      if (pair[c]) begin
        x_shift_odd = x_shift_odd | (x_mid >>> (2 * c + 1));
        y_shift_odd = y_shift_odd | (y_mid >>> (2 * c + 1));
        atan_odd = atan_odd | ATAN_ODD[c];
      end
    end
  end

`ifdef PRU_GRADE_90
  // ITERATION 2c + 1
  // Both angle sums are formed ahead of the sign of y_mid, which picks one at the end, so that the angle path
  // is no longer than x and y.
  logic [23:0] z_up;
  logic [23:0] z_down;

  assign x_next = y_mid[27] ? x_mid - y_shift_odd : x_mid + y_shift_odd;
  assign y_next = y_mid[27] ? y_mid + x_shift_odd : y_mid - x_shift_odd;
  assign z_up = add_carry(z_mid, atan_odd, 1'b0);
  assign z_down = add_carry(z_mid, ~atan_odd, 1'b1);
  assign z_next = y_mid[27] ? z_down : z_up;
`else
  // ITERATION 2c + 1
  always_comb begin
    if (y_mid[27]) begin
      x_next = x_mid - y_shift_odd;
      y_next = y_mid + x_shift_odd;
      z_next = z_mid - atan_odd;
    end else begin
      x_next = x_mid + y_shift_odd;
      y_next = y_mid - x_shift_odd;
      z_next = z_mid + atan_odd;
    end
  end
`endif

  // STATE
  pru_clock_gate u_clock_gate (
    .clk     (clk_core),
    .enable  (load | run),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (load) begin
      x_q <= x_start;
      y_q <= y_start;
      z_q <= z_start;
    end else begin
      x_q <= x_next;
      y_q <= y_next;
      z_q <= z_next;
    end
  end

  assign angle = z_q;

endmodule
