// Selects the scan clock for a clock domain in test mode.
module pru_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk_out
);

  sky130_fd_sc_hd__mux2_8 u_mux (
    .A0 (clk_func),
    .A1 (clk_scan),
    .S  (test_mode),
    .X  (clk_out)
  );

endmodule
