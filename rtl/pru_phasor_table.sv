// Quarter-wave cosine and sine magnitudes of the correction phasor.
module pru_phasor_table #(
  parameter int PHASOR_WIDTH = 10
) (
  input  logic [PHASOR_WIDTH-3:0] entry,
  output logic [PHASOR_WIDTH-2:0] cos_mag,
  output logic [PHASOR_WIDTH-2:0] sin_mag
);

  localparam int ENTRIES = 2 ** (PHASOR_WIDTH - 2);

  typedef logic [2*PHASOR_WIDTH-3:0] table_t [ENTRIES];

  // TABLE
  // Built at elaboration: C_k and S_k = round(A * cos or sin(2 * pi * k / 2^W)), A = floor(2^(W-1) / sqrt(2)) - 1.
  // No value lies within 1e-5 of a rounding tie for W = 8 to 12, so every tool's double arithmetic agrees.
  function automatic table_t quarter_wave();
    table_t magnitudes;
    real amplitude;
    real angle;
    logic [PHASOR_WIDTH-2:0] cos_value;
    logic [PHASOR_WIDTH-2:0] sin_value;
    amplitude = $floor((2.0 ** (PHASOR_WIDTH - 1)) / $sqrt(2.0)) - 1.0;
    for (int k = 0; k < ENTRIES; k++) begin
      angle = 2.0 * 3.14159265358979323846 * k / (2.0 ** PHASOR_WIDTH);
      cos_value = (PHASOR_WIDTH-1)'($rtoi($floor(amplitude * $cos(angle) + 0.5)));
      sin_value = (PHASOR_WIDTH-1)'($rtoi($floor(amplitude * $sin(angle) + 0.5)));
      magnitudes[k] = {cos_value, sin_value};
    end
    return magnitudes;
  endfunction

  localparam table_t MAGNITUDES = quarter_wave();

  // LOOKUP
  assign cos_mag = MAGNITUDES[entry][2*PHASOR_WIDTH-3:PHASOR_WIDTH-1];
  assign sin_mag = MAGNITUDES[entry][PHASOR_WIDTH-2:0];

endmodule
