`timescale 1ns / 1ps

module status_bound_tb;

  localparam int STATUS_BITS = pru_pkg::STATUS_WIDTH;
  localparam int CFG_BITS = pru_pkg::CFG_WIDTH;
  localparam logic [11:0] ADDRESS_TRACK_X1 = 12'h030;
  localparam logic [11:0] ADDRESS_RX_OVERFLOW = 12'h020;
  localparam int FAB_PERIOD_PS = 16666;
  localparam int RX_PERIOD_PS = 20000;

  // SETTINGS
  real core_period_ns;
  int core_period_ps;
  int points;
  int crossing_max_ps;
  real status_bound_ns;
  real overflow_bound_ns;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_rx = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;

  int core_shift_ps = 0;
  int rx_shift_ps = 0;
  int crossing_ps = 0;

  function automatic real ns(input longint picoseconds);
    return picoseconds / 1000.0;
  endfunction

  // Each generator moves its own phase once per segment, at the start of a period, so that no
  // period is cut short.
  initial begin
    wait (core_period_ps > 0);
    forever begin
      if (core_shift_ps != 0) begin
        #(ns(core_shift_ps));
        core_shift_ps = 0;
      end
      #(ns(core_period_ps - core_period_ps / 2)) clk_core = 1'b1;
      #(ns(core_period_ps / 2)) clk_core = 1'b0;
    end
  end

  always begin
    #(ns(FAB_PERIOD_PS / 2)) clk_fab = 1'b1;
    #(ns(FAB_PERIOD_PS - FAB_PERIOD_PS / 2)) clk_fab = 1'b0;
  end

  initial begin
    forever begin
      if (rx_shift_ps != 0) begin
        #(ns(rx_shift_ps));
        rx_shift_ps = 0;
      end
      #(ns(RX_PERIOD_PS / 2)) clk_rx = 1'b1;
      #(ns(RX_PERIOD_PS - RX_PERIOD_PS / 2)) clk_rx = 1'b0;
    end
  end

  // CORE STATUS SOURCE
  // Every status field counts clk_core edges, so a read tells which edges' changes it holds.
  logic [31:0] core_count = '0;

  always @(posedge clk_core) begin
    core_count <= core_count + 32'd1;
  end

  // RECEIVE OVERFLOW SOURCE
  logic [31:0] rx_count = '0;
  logic [15:0] ovf_gray = '0;

  always @(posedge clk_rx) begin
    rx_count <= rx_count + 32'd1;
    ovf_gray <= 16'(rx_count + 32'd1) ^ (16'(rx_count + 32'd1) >> 1);
  end

  // UNITS
  logic                   cfg_req;
  logic                   cfg_req_far;
  logic [CFG_BITS-1:0]    cfg_data;
  logic [CFG_BITS-1:0]    cfg_data_far;
  logic                   cfg_ack;
  logic                   cfg_ack_far;
  logic [CFG_BITS-1:0]    cfg_pending;
  logic                   status_req;
  logic                   status_req_far;
  logic                   status_req_slave;
  logic [STATUS_BITS-1:0] status_data;
  logic [STATUS_BITS-1:0] status_data_far;
  logic                   status_ack;
  logic                   status_ack_far;
  logic                   core_resetting;
  logic                   core_resetting_far;
  logic [15:0]            ovf_gray_far;
  logic [15:0]            ovf_gray_slave;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  pru_cfg_cdc u_core_side (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .scan_en        (1'b0),
    .cfg_req        (cfg_req_far),
    .cfg_data       (cfg_data_far),
    .cfg_ack        (cfg_ack),
    .cfg_pending    (cfg_pending),
    .mo_drop        (core_count[15:0]),
    .gate_excess    (core_count[15:0]),
    .pulse_error    (core_count[15:0]),
    .x1             (core_count),
    .x2             (core_count),
    .dwell_count    (core_count[15:0]),
    .dwell_pulses   (core_count[7:0]),
    .status_req     (status_req),
    .status_data    (status_data),
    .status_ack     (status_ack_far),
    .core_resetting (core_resetting)
  );

  pru_ahb_regs u_slave (
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .scan_en       (1'b0),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'h0000_0000),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .cfg_req       (cfg_req),
    .cfg_data      (cfg_data),
    .cfg_ack       (cfg_ack_far),
    .status_req    (status_req_slave),
    .status_data   (status_data_far),
    .status_ack    (status_ack),
    .ovf_gray      (ovf_gray_slave),
    .core_in_reset (core_resetting_far),
    .rx_in_reset   (1'b0)
  );

  // CROSSINGS
  // Every signal between the domains arrives crossing_ps after its launch, the delay that the constraints allow
  // up to one clk_core period. The assignments are transport delays, so no change is swallowed.
  always @(cfg_req) cfg_req_far <= #(ns(crossing_ps)) cfg_req;
  always @(cfg_data) cfg_data_far <= #(ns(crossing_ps)) cfg_data;
  always @(cfg_ack) cfg_ack_far <= #(ns(crossing_ps)) cfg_ack;
  always @(status_req) status_req_far <= #(ns(crossing_ps)) status_req;
  always @(status_data) status_data_far <= #(ns(crossing_ps)) status_data;
  always @(status_ack) status_ack_far <= #(ns(crossing_ps)) status_ack;
  always @(core_resetting) core_resetting_far <= #(ns(crossing_ps)) core_resetting;
  always @(ovf_gray) ovf_gray_far <= #(ns(crossing_ps)) ovf_gray;

`ifdef STATUS_BOUND_EXTRA_STAGE
  // Planted fault: one more clk_fab stage on the request, which the bound must not admit
  logic status_req_extra_q = 1'b0;

  always @(posedge clk_fab) begin
    status_req_extra_q <= status_req_far;
  end

  assign status_req_slave = status_req_extra_q;
`else
  assign status_req_slave = status_req_far;
`endif

`ifdef STATUS_BOUND_EXTRA_OVERFLOW_STAGE
  // Planted fault: one more clk_fab stage on the overflow count
  logic [15:0] ovf_gray_extra_q = '0;

  always @(posedge clk_fab) begin
    ovf_gray_extra_q <= ovf_gray_far;
  end

  assign ovf_gray_slave = ovf_gray_extra_q;
`else
  assign ovf_gray_slave = ovf_gray_far;
`endif

  // MEASUREMENT STATE
  typedef struct {
    longint index;
    realtime time_ns;
    bit eligible;
  } change_t;

  change_t core_changes[$];
  change_t rx_changes[$];

  bit      measure_status = 1'b0;
  bit      measure_overflow = 1'b0;
  realtime worst_status_ns [3][2];
  realtime worst_overflow_ns [3];
  int      worst_status_point [3][2];
  int      measured_status [3][2];
  int      measured_overflow [3];
  int      delay_slot = 0;
  int      start_kind = 0;
  int      phase_point = 0;
  int      failures = 0;
  longint  last_status_value = -1;
  longint  last_overflow_value = -1;

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      core_changes.push_back('{longint'(core_count) + 1, $realtime, measure_status});
    end
  end

  always @(posedge clk_rx) begin
    rx_changes.push_back('{longint'(rx_count) + 1, $realtime, measure_overflow});
  end

  // READS
  // One read in every clk_fab cycle, each a whole data phase long. Its data is taken in the middle of the data
  // phase, where it is the value that the master samples at the phase's end.
  bit          reading = 1'b0;
  bit          read_overflow = 1'b0;
  bit          data_phase = 1'b0;
  bit          data_overflow = 1'b0;
  realtime     data_address_edge_ns;

  always @(posedge clk_fab) begin
    data_phase <= ahb_hsel && ahb_htrans[1] && ahb_hreadyout;
    data_overflow <= ahb_haddr == ADDRESS_RX_OVERFLOW;
    data_address_edge_ns <= $realtime;
    ahb_hsel <= reading;
    ahb_htrans <= reading ? 2'b10 : 2'b00;
    ahb_haddr <= read_overflow ? ADDRESS_RX_OVERFLOW : ADDRESS_TRACK_X1;
  end

  function automatic void record_status(input longint value, input realtime edge_ns);
    if (last_status_value >= 0 && value < last_status_value) begin
      $error("status_bound: TRACK_X1 went back from %0d to %0d", last_status_value, value);
      failures++;
    end
    if (value > longint'(core_count)) begin
      $error("status_bound: TRACK_X1 read %0d before the core counted it", value);
      failures++;
    end
    last_status_value = value;
    while (core_changes.size() > 0 && core_changes[0].index <= value) begin
      if (core_changes[0].eligible) begin
        realtime delay_ns = edge_ns - core_changes[0].time_ns;
        measured_status[delay_slot][start_kind]++;
        if (delay_ns > worst_status_ns[delay_slot][start_kind]) begin
          worst_status_ns[delay_slot][start_kind] = delay_ns;
          worst_status_point[delay_slot][start_kind] = phase_point;
        end
      end
      void'(core_changes.pop_front());
    end
  endfunction

  function automatic void record_overflow(input logic [15:0] value16, input realtime edge_ns);
    longint value = longint'(rx_count) - longint'(16'(rx_count[15:0] - value16));
    if (last_overflow_value >= 0 && value < last_overflow_value) begin
      $error("status_bound: RX_OVERFLOW went back from %0d to %0d", last_overflow_value, value);
      failures++;
    end
    last_overflow_value = value;
    while (rx_changes.size() > 0 && rx_changes[0].index <= value) begin
      if (rx_changes[0].eligible) begin
        realtime delay_ns = edge_ns - rx_changes[0].time_ns;
        measured_overflow[delay_slot]++;
        if (delay_ns > worst_overflow_ns[delay_slot]) begin
          worst_overflow_ns[delay_slot] = delay_ns;
        end
      end
      void'(rx_changes.pop_front());
    end
  endfunction

  always @(negedge clk_fab) begin
    if (data_phase) begin
      if (ahb_hresp) begin
        $error("status_bound: ERROR response to a read at %0t", $realtime);
        failures++;
      end else if (data_overflow) begin
        record_overflow(ahb_hrdata[15:0], data_address_edge_ns);
      end else begin
        record_status(longint'(ahb_hrdata), data_address_edge_ns);
      end
    end
  end

  // Every eligible change must have been read when a segment ends, or its delay was longer than the segment.
  task automatic check_all_read(input string what, ref change_t changes[$]);
    foreach (changes[index]) begin
      if (changes[index].eligible) begin
        $error("status_bound: %s change at %0.3f ns not read within its segment", what, changes[index].time_ns);
        failures++;
        changes[index].eligible = 1'b0;
      end
    end
  endtask

  // SWEEP
  // For each crossing delay, the clk_core phase moves over one whole clk_core period and the clk_rx phase over one
  // whole clk_rx period against clk_fab, which stays put. A change counts only when every event on its path lies
  // after the last phase step, so each segment waits one bound before it measures and one more before it ends.
  // At every phase the status is measured twice: in the running handshake, which follows the phase step by step,
  // and from a core reset, after which the handshake starts again from the core's first edges.
  int crossing_delays_ps [3];
  string start_names [2] = '{"running", "after a core reset"};

  initial begin
    if (!$value$plusargs("core_period_ns=%f", core_period_ns)) begin
      $fatal(1, "status_bound: +core_period_ns is not given");
    end
    core_period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    if (!$value$plusargs("points=%d", points)) begin
      points = 2000;
    end

    // BOUNDS
    // A change waits one round trip of the handshake for the next snapshot, which then crosses once more: five
    // crossings, three to clk_fab and two to clk_core. Each takes the crossing delay, up to one period of the
    // receiving clock to its first sampling edge, and two more of its edges. The count takes one crossing to
    // clk_fab and two more edges through its three stages.
    crossing_max_ps = core_period_ps;
    status_bound_ns = ns(9 * FAB_PERIOD_PS + 6 * core_period_ps + 5 * crossing_max_ps);
    overflow_bound_ns = ns(3 * FAB_PERIOD_PS + crossing_max_ps);
    crossing_delays_ps = '{0, crossing_max_ps / 2, crossing_max_ps - 1};
    $display("status_bound: clk_core %0.3f ns, clk_fab %0.3f ns, clk_rx %0.3f ns, %0d phase points",
             ns(core_period_ps), ns(FAB_PERIOD_PS), ns(RX_PERIOD_PS), points);
    $display("status_bound: bounds %0.3f ns for the status (%0.2f clk_core cycles), %0.3f ns for RX_OVERFLOW",
             status_bound_ns, status_bound_ns / ns(core_period_ps), overflow_bound_ns);

    // START
    #(ns(FAB_PERIOD_PS * 6));
    @(negedge clk_core) rst_core_n = 1'b1;
    @(negedge clk_fab) rst_fab_n = 1'b1;
    #(ns(FAB_PERIOD_PS * 3));
    @(negedge clk_fab) reading = 1'b1;
    #(status_bound_ns * 3);

    for (int slot = 0; slot < 3; slot++) begin
      delay_slot = slot;
      worst_overflow_ns[slot] = 0.0;
      measured_overflow[slot] = 0;
      for (int kind = 0; kind < 2; kind++) begin
        worst_status_ns[slot][kind] = 0.0;
        measured_status[slot][kind] = 0;
      end
      crossing_ps = crossing_delays_ps[slot];
      for (int point = 0; point < points; point++) begin
        phase_point = point;

        // Status segments: the core phase steps, TRACK_X1 is read
        @(negedge clk_fab) read_overflow = 1'b0;
        core_shift_ps = (point == 0 && slot == 0) ? 0 : core_period_ps / points;
        wait (core_shift_ps == 0);
        for (int kind = 0; kind < 2; kind++) begin
          start_kind = kind;
          #(status_bound_ns);
          if (kind == 1) begin
            // Held for the specification's 100 ns and a share of a clk_fab period that grows with the phase point
            rst_core_n = 1'b0;
            #(100.0 + ns((FAB_PERIOD_PS * point) / points));
            rst_core_n = 1'b1;
          end
          measure_status = 1'b1;
          #(status_bound_ns);
          measure_status = 1'b0;
          #(status_bound_ns + ns(FAB_PERIOD_PS * 2));
          check_all_read("status", core_changes);
        end

        // Overflow segment: the receive phase steps, RX_OVERFLOW is read
        @(negedge clk_fab) read_overflow = 1'b1;
        rx_shift_ps = RX_PERIOD_PS / points;
        wait (rx_shift_ps == 0);
        #(overflow_bound_ns + ns(FAB_PERIOD_PS * 2));
        measure_overflow = 1'b1;
        #(ns(RX_PERIOD_PS * 6));
        measure_overflow = 1'b0;
        #(overflow_bound_ns + ns(FAB_PERIOD_PS * 2));
        check_all_read("RX_OVERFLOW", rx_changes);
      end

      for (int kind = 0; kind < 2; kind++) begin
        $display("status_bound: crossing delay %0.3f ns, %s: status %0.3f ns (%0.2f clk_core cycles, phase point %0d) over %0d changes",
                 ns(crossing_ps), start_names[kind], worst_status_ns[slot][kind],
                 worst_status_ns[slot][kind] / ns(core_period_ps), worst_status_point[slot][kind],
                 measured_status[slot][kind]);
        if (measured_status[slot][kind] < points) begin
          $error("status_bound: too few status changes measured at crossing delay %0.3f ns", ns(crossing_ps));
          failures++;
        end
        if (worst_status_ns[slot][kind] > status_bound_ns) begin
          $error("status_bound: status took %0.3f ns, over the bound of %0.3f ns", worst_status_ns[slot][kind],
                 status_bound_ns);
          failures++;
        end
      end
      $display("status_bound: crossing delay %0.3f ns: RX_OVERFLOW %0.3f ns (%0.2f clk_fab cycles) over %0d changes",
               ns(crossing_ps), worst_overflow_ns[slot], worst_overflow_ns[slot] / ns(FAB_PERIOD_PS),
               measured_overflow[slot]);
      if (measured_overflow[slot] < points) begin
        $error("status_bound: too few RX_OVERFLOW changes measured at crossing delay %0.3f ns", ns(crossing_ps));
        failures++;
      end
      if (worst_overflow_ns[slot] > overflow_bound_ns) begin
        $error("status_bound: RX_OVERFLOW took %0.3f ns, over the bound of %0.3f ns", worst_overflow_ns[slot],
               overflow_bound_ns);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("status_bound: PASSED");
    end else begin
      $display("status_bound: FAILED, %0d faults", failures);
    end
    $finish;
  end

endmodule
