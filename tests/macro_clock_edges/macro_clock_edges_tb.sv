`timescale 1ns / 1ps

module macro_clock_edges_tb;

  // The locked testbench runs as it stands, and the monitors read the SRAM wrappers through its instance.
  pru_tb bench ();

  // MONITORS
  macro_clock_monitor #(.NAME("u_lane_hh")) lane_hh (
    .clk   (bench.dut.u_lane_hh.u_sram.clk),
    .rst_n (bench.rst_core_n),
    .csb0  (bench.dut.u_lane_hh.u_sram.u_macro.csb0),
    .csb1  (bench.dut.u_lane_hh.u_sram.u_macro.csb1),
    .clk0  (bench.dut.u_lane_hh.u_sram.u_macro.clk0),
    .clk1  (bench.dut.u_lane_hh.u_sram.u_macro.clk1)
  );

  macro_clock_monitor #(.NAME("u_lane_vv")) lane_vv (
    .clk   (bench.dut.u_lane_vv.u_sram.clk),
    .rst_n (bench.rst_core_n),
    .csb0  (bench.dut.u_lane_vv.u_sram.u_macro.csb0),
    .csb1  (bench.dut.u_lane_vv.u_sram.u_macro.csb1),
    .clk0  (bench.dut.u_lane_vv.u_sram.u_macro.clk0),
    .clk1  (bench.dut.u_lane_vv.u_sram.u_macro.clk1)
  );

  macro_clock_monitor #(.NAME("u_lane_hv_re")) lane_hv_re (
    .clk   (bench.dut.u_lane_hv_re.u_sram.clk),
    .rst_n (bench.rst_core_n),
    .csb0  (bench.dut.u_lane_hv_re.u_sram.u_macro.csb0),
    .csb1  (bench.dut.u_lane_hv_re.u_sram.u_macro.csb1),
    .clk0  (bench.dut.u_lane_hv_re.u_sram.u_macro.clk0),
    .clk1  (bench.dut.u_lane_hv_re.u_sram.u_macro.clk1)
  );

  macro_clock_monitor #(.NAME("u_lane_hv_im")) lane_hv_im (
    .clk   (bench.dut.u_lane_hv_im.u_sram.clk),
    .rst_n (bench.rst_core_n),
    .csb0  (bench.dut.u_lane_hv_im.u_sram.u_macro.csb0),
    .csb1  (bench.dut.u_lane_hv_im.u_sram.u_macro.csb1),
    .clk0  (bench.dut.u_lane_hv_im.u_sram.u_macro.clk0),
    .clk1  (bench.dut.u_lane_hv_im.u_sram.u_macro.clk1)
  );

  macro_clock_monitor #(.NAME("u_lane_r1_re")) lane_r1_re (
    .clk   (bench.dut.u_lane_r1_re.u_sram.clk),
    .rst_n (bench.rst_core_n),
    .csb0  (bench.dut.u_lane_r1_re.u_sram.u_macro.csb0),
    .csb1  (bench.dut.u_lane_r1_re.u_sram.u_macro.csb1),
    .clk0  (bench.dut.u_lane_r1_re.u_sram.u_macro.clk0),
    .clk1  (bench.dut.u_lane_r1_re.u_sram.u_macro.clk1)
  );

  macro_clock_monitor #(.NAME("u_lane_r1_im")) lane_r1_im (
    .clk   (bench.dut.u_lane_r1_im.u_sram.clk),
    .rst_n (bench.rst_core_n),
    .csb0  (bench.dut.u_lane_r1_im.u_sram.u_macro.csb0),
    .csb1  (bench.dut.u_lane_r1_im.u_sram.u_macro.csb1),
    .clk0  (bench.dut.u_lane_r1_im.u_sram.u_macro.clk0),
    .clk1  (bench.dut.u_lane_r1_im.u_sram.u_macro.clk1)
  );

  macro_clock_monitor #(.NAME("u_prev_h")) prev_h (
    .clk   (bench.dut.u_prev_h.u_sram.clk),
    .rst_n (bench.rst_core_n),
    .csb0  (bench.dut.u_prev_h.u_sram.u_macro.csb0),
    .csb1  (bench.dut.u_prev_h.u_sram.u_macro.csb1),
    .clk0  (bench.dut.u_prev_h.u_sram.u_macro.clk0),
    .clk1  (bench.dut.u_prev_h.u_sram.u_macro.clk1)
  );

  // VERDICT
  // The testbench ends the run with $finish, after its own verdict.
  final begin
    int faults;
    faults = 0;
    faults += lane_hh.report();
    faults += lane_vv.report();
    faults += lane_hv_re.report();
    faults += lane_hv_im.report();
    faults += lane_r1_re.report();
    faults += lane_r1_im.report();
    faults += prev_h.report();
    if (faults == 0) begin
      $write("macro_clock_edges: PASSED, every edge at the 14 SRAM clock pins came with its port selected, ");
      $display("and every selected cycle had its edge");
    end else
      $display("macro_clock_edges: FAILED, %0d faults at the SRAM clock pins", faults);
  end

endmodule
