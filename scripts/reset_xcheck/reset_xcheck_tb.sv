`timescale 1ns/1ps
module reset_xcheck_tb;

  localparam realtime RESET_LENGTH = 100.0;  // the specification's shortest reset
  localparam realtime SETTLE = 2000.0;

  logic clk_core = 1'b0;
  logic clk_rx = 1'b0;
  logic clk_fab = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_rx_n = 1'b0;
  logic rst_fab_n = 1'b0;
  wire  [7:0] scan_out;
  wire  [191:0] mo_data;
  wire  [8:0] mo_gate;
  wire  mo_valid;
  wire  [31:0] ahb_hrdata;
  wire  ahb_hreadyout;
  wire  ahb_hresp;

  always #6.6665 clk_core = ~clk_core;
  always #10.0 clk_rx = ~clk_rx;
  always #8.333 clk_fab = ~clk_fab;
  always #25.0 scan_clk = ~scan_clk;

  pru dut (
    .clk_core(clk_core), .clk_rx(clk_rx), .clk_fab(clk_fab), .scan_clk(scan_clk),
    .rst_core_n(rst_core_n), .rst_rx_n(rst_rx_n), .rst_fab_n(rst_fab_n),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out),
    .rx_h_i(14'd0), .rx_h_q(14'd0), .rx_v_i(14'd0), .rx_v_q(14'd0),
    .rx_valid(1'b0), .rx_burst(1'b0), .rx_dwell(1'b0),
    .mo_data(mo_data), .mo_gate(mo_gate), .mo_valid(mo_valid), .mo_ready(1'b1),
    .ahb_hsel(1'b0), .ahb_hwrite(1'b0), .ahb_hready(1'b1), .ahb_haddr(12'd0), .ahb_htrans(2'd0),
    .ahb_hsize(3'd2), .ahb_hwdata(32'd0), .ahb_hrdata(ahb_hrdata), .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp)
  );

  // CONTROL OUTPUTS
  // Checked on every edge of every clock once the first reset has lasted its full length.
  logic checking = 1'b0;
  int unknown = 0;
  string phase = "power-up";

  task automatic check_outputs(input string clock);
    if (checking && $isunknown({mo_valid, ahb_hreadyout, ahb_hresp, scan_out})) begin
      if (unknown < 10)
        $display("reset_xcheck: %s, %t, %s edge: mo_valid %b ahb_hreadyout %b ahb_hresp %b scan_out %b",
                 phase, $realtime, clock, mo_valid, ahb_hreadyout, ahb_hresp, scan_out);
      unknown++;
    end
  endtask

  always @(posedge clk_core) #1 check_outputs("clk_core");
  always @(posedge clk_rx) #1 check_outputs("clk_rx");
  always @(posedge clk_fab) #1 check_outputs("clk_fab");

  task automatic pulse(input bit core, input bit rx, input bit fab, input string name);
    phase = name;
    if (core) rst_core_n = 1'b0;
    if (rx) rst_rx_n = 1'b0;
    if (fab) rst_fab_n = 1'b0;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_rx_n = 1'b1;
    rst_fab_n = 1'b1;
    #(SETTLE);
  endtask

  // SEQUENCE
  // All resets from power-up, then each alone, then all together again.
  initial begin
    #(RESET_LENGTH);
    checking = 1'b1;
    rst_core_n = 1'b1;
    rst_rx_n = 1'b1;
    rst_fab_n = 1'b1;
    #(SETTLE);
    pulse(1, 0, 0, "rst_core_n alone");
    pulse(0, 1, 0, "rst_rx_n alone");
    pulse(0, 0, 1, "rst_fab_n alone");
    pulse(1, 1, 1, "all resets");
    if (unknown) begin
      $display("reset_xcheck: FAILED, %0d clock edges saw an unknown control output", unknown);
      $fatal(1, "reset_xcheck: unknown control output after reset");
    end
    $display("reset_xcheck: PASSED");
    $finish;
  end

endmodule
