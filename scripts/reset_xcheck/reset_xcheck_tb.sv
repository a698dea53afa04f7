`timescale 1ns/1ps
module reset_xcheck_tb;

  localparam realtime RESET_LENGTH = 100.0;  // the specification's shortest reset
  localparam realtime SETTLE = 2000.0;
  localparam int REPORT_LIMIT = 20;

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

  // The speed grade's clk_core period comes from the build, as CORE_PERIOD_NS.
`ifdef CORE_PERIOD_NS
  always #(`CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
`else
  initial $fatal(1, "reset_xcheck: CORE_PERIOD_NS is not defined, so clk_core has no period");
`endif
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

  // WATCHED REGISTERS AND PINS
  // The module is written for the RTL or for the netlist by scripts/reset_xcheck/registers.py. Its last entries are
  // cell pins, the enables of the SRAM port clock gates and the macros' clock pins, which are checked as registers are.
  reset_xcheck_registers registers ();

  // WATCHED OUTPUTS
  // mo_data and mo_gate hold no word until the first one is sent and are read only under mo_valid, so mo_valid
  // stands for them.
  localparam int OUTPUT_BITS = 43;

  wire [OUTPUT_BITS-1:0] outputs = {scan_out, mo_valid, ahb_hrdata, ahb_hreadyout, ahb_hresp};

  // CHECKS
  // Outputs and registers are checked on every edge of every clock once the first reset has lasted its full length.
  // Each register is reported once, the first time it is seen unknown.
  logic checking = 1'b0;
  string phase = "power-up";
  int unknown_edges = 0;
  int unknown_registers = 0;
  int wrong_values = 0;
  bit reported [];

  initial begin
    $timeformat(-9, 3, " ns", 1);
    reported = new[registers.COUNT];
  end

  task automatic check_unknown(input string clock);
    if (!checking) return;
    if ($isunknown(outputs)) begin
      if (unknown_edges < REPORT_LIMIT)
        $display("reset_xcheck: %s, %t, %s edge: mo_valid %b ahb_hreadyout %b ahb_hresp %b scan_out %b ahb_hrdata %h",
                 phase, $realtime, clock, mo_valid, ahb_hreadyout, ahb_hresp, scan_out, ahb_hrdata);
      unknown_edges++;
    end
    for (int index = 0; index < registers.COUNT; index++) begin
      if (!reported[index] && $isunknown(registers.now[index])) begin
        reported[index] = 1'b1;
        unknown_registers++;
        $display("reset_xcheck: %s, %t, %s edge: %s is unknown (%h)", phase, $realtime, clock,
                 registers.name(index), registers.now[index]);
      end
    end
  endtask

  always @(posedge clk_core) #1 check_unknown("clk_core");
  always @(posedge clk_rx) #1 check_unknown("clk_rx");
  always @(posedge clk_fab) #1 check_unknown("clk_fab");

  // Reset values at the end of a reset, for every register that one of the asserted resets clears.
  task automatic check_values(input logic [2:0] asserted);
    for (int index = 0; index < registers.COUNT; index++) begin
      if ((registers.clears[index] & asserted) != 3'b000 && registers.now[index] !== registers.expected[index]) begin
        wrong_values++;
        $display("reset_xcheck: %s, %t: %s is %h, its reset value is %h", phase, $realtime, registers.name(index),
                 registers.now[index], registers.expected[index]);
      end
    end
    if (asserted[0] && mo_valid !== 1'b0) begin
      wrong_values++;
      $display("reset_xcheck: %s, %t: mo_valid is %b while rst_core_n is low", phase, $realtime, mo_valid);
    end
    if (asserted[2] && ahb_hreadyout !== 1'b0) begin
      wrong_values++;
      $display("reset_xcheck: %s, %t: ahb_hreadyout is %b while rst_fab_n is low", phase, $realtime, ahb_hreadyout);
    end
  endtask

  task automatic pulse(input bit core, input bit rx, input bit fab, input string name);
    phase = name;
    if (core) rst_core_n = 1'b0;
    if (rx) rst_rx_n = 1'b0;
    if (fab) rst_fab_n = 1'b0;
    #(RESET_LENGTH);
    check_values({fab, rx, core});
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
    check_values(3'b111);
    rst_core_n = 1'b1;
    rst_rx_n = 1'b1;
    rst_fab_n = 1'b1;
    #(SETTLE);
    pulse(1, 0, 0, "rst_core_n alone");
    pulse(0, 1, 0, "rst_rx_n alone");
    pulse(0, 0, 1, "rst_fab_n alone");
    pulse(1, 1, 1, "all resets");

    if (registers.LIST_FAULTS)
      $display("reset_xcheck: the register list does not match the design in %0d places, printed before the run",
               registers.LIST_FAULTS);
    if (registers.LIST_FAULTS || unknown_edges || unknown_registers || wrong_values) begin
      $write("reset_xcheck: FAILED, %0d list faults, %0d clock edges with an unknown output, ", registers.LIST_FAULTS,
             unknown_edges);
      $display("%0d unknown registers or pins, %0d wrong reset values", unknown_registers, wrong_values);
      $fatal(1, "reset_xcheck: unknown or wrong state after reset");
    end
    $write("reset_xcheck: PASSED, %0d output bits, %0d registers (%0d bits) ", OUTPUT_BITS,
           registers.COUNT - registers.PINS, registers.BITS - registers.PINS);
    $display("and %0d clock gate enables and macro clock pins known after every reset", registers.PINS);
    $finish;
  end

endmodule
