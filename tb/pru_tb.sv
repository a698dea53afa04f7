`timescale 1ns/1ps
module pru_tb;
  import pru_ref_pkg::*;

  localparam int PHASOR_WIDTH = 12;   // must equal the default of pru, which the bench does not override
  localparam real TURN = 6.28318530717958647692;

  // PORTS
  logic clk_core = 1'b0;
  logic clk_rx = 1'b0;
  logic clk_fab = 1'b0;
  logic scan_clock_free = 1'b0;
  logic unrelated_clock = 1'b0;
  bit scan_follows_core = 1'b0;
  wire scan_clk = scan_follows_core ? clk_core : scan_clock_free;
  wire clk_core_pin = scan_follows_core ? unrelated_clock : clk_core;
  wire clk_rx_pin = scan_follows_core ? ~unrelated_clock : clk_rx;
  wire clk_fab_pin = scan_follows_core ? unrelated_clock : clk_fab;
  logic rst_core_n = 1'b1;
  logic rst_rx_n = 1'b1;
  logic rst_fab_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;
  logic [13:0] rx_h_i = 14'd0;
  logic [13:0] rx_h_q = 14'd0;
  logic [13:0] rx_v_i = 14'd0;
  logic [13:0] rx_v_q = 14'd0;
  logic rx_valid = 1'b0;
  logic rx_burst = 1'b0;
  logic rx_dwell = 1'b0;
  wire [191:0] mo_data;
  wire [8:0] mo_gate;
  wire mo_valid;
  logic mo_ready = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'd0;
  logic [1:0] ahb_htrans = 2'd0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 32'd0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

  pru dut (
    .clk_core(clk_core_pin),
    .clk_rx(clk_rx_pin),
    .clk_fab(clk_fab_pin),
    .scan_clk(scan_clk),
    .rst_core_n(rst_core_n),
    .rst_rx_n(rst_rx_n),
    .rst_fab_n(rst_fab_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rx_h_i(rx_h_i),
    .rx_h_q(rx_h_q),
    .rx_v_i(rx_v_i),
    .rx_v_q(rx_v_q),
    .rx_valid(rx_valid),
    .rx_burst(rx_burst),
    .rx_dwell(rx_dwell),
    .mo_data(mo_data),
    .mo_gate(mo_gate),
    .mo_valid(mo_valid),
    .mo_ready(mo_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp)
  );

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  prng random;
  pru_model model;
  int errors = 0;
  bit checking = 1'b0;
  realtime watchdog_ns = 5.0e6;

  function automatic void fail(string text);
    errors++;
    if (errors <= 60)
      $display("ERROR %0.3f ns: %s", $realtime, text);
    else if (errors == 61)
      $display("ERROR further errors not printed");
  endfunction

  function automatic void note(string text);
    $display("%0.3f ns: %s", $realtime, text);
  endfunction

  // CLOCKS
  realtime core_period = 13.333;
  realtime rx_period = 20.0;
  realtime fab_period = 16.666;
  realtime scan_period = 50.0;
  realtime core_phase = 3.1;
  realtime rx_phase = 7.3;
  realtime fab_phase = 11.7;
  realtime core_next_edge = 0.0;
  realtime rx_next_edge = 0.0;
  realtime core_last_edge = 0.0;
  longint core_cycle = 0;
  bit clocks_run = 1'b0;
  event core_sample;
  event rx_sample;
  event fab_sample;

  // Each monitor samples 20 ps before the rising edge, and every input changes 1 ns after it.
  initial begin : core_clock
    realtime t;
    wait (clocks_run);
    t = $realtime + core_phase;
    core_next_edge = t;
    forever begin
      #(t - 0.02 - $realtime);
      -> core_sample;
      #(t - $realtime);
      clk_core = 1'b1;
      core_cycle++;
      core_last_edge = t;
      core_next_edge = t + core_period;
      #(t + core_period / 2.0 - $realtime);
      clk_core = 1'b0;
      t = t + core_period;
    end
  end

  // A change of rx_period takes effect at the next rising edge.
  initial begin : rx_clock
    realtime t;
    realtime period;
    wait (clocks_run);
    t = $realtime + rx_phase;
    rx_next_edge = t;
    forever begin
      #(t - 0.02 - $realtime);
      -> rx_sample;
      #(t - $realtime);
      clk_rx = 1'b1;
      period = rx_period;
      rx_next_edge = t + period;
      #(t + period / 2.0 - $realtime);
      clk_rx = 1'b0;
      t = t + period;
    end
  end

  initial begin : fab_clock
    realtime t;
    wait (clocks_run);
    t = $realtime + fab_phase;
    forever begin
      #(t - 0.02 - $realtime);
      -> fab_sample;
      #(t - $realtime);
      clk_fab = 1'b1;
      #(t + fab_period / 2.0 - $realtime);
      clk_fab = 1'b0;
      t = t + fab_period;
    end
  end

  initial begin : scan_clock
    wait (clocks_run);
    forever begin
      #(scan_period / 2.0);
      scan_clock_free = ~scan_clock_free;
    end
  end

  // In test mode the functional clock pins carry this, so a flop left on them would fail.
  initial begin : unrelated_clock_source
    wait (clocks_run && scan_follows_core);
    forever begin
      #3.55;
      unrelated_clock = ~unrelated_clock;
    end
  end

  // RECEIVE DRIVER
  typedef struct {
    bit valid;
    bit burst;
    bit dwell;
    bit drop;           // the bench expects the input FIFO to be full for this sample
    sample_t sample;
  } rx_entry_t;

  rx_entry_t rx_queue [$];
  rx_entry_t rx_on_pins;
  bit rx_pause = 1'b0;
  realtime rx_blackout_start = 1.0e12;
  realtime rx_blackout_end = 0.0;

  function automatic rx_entry_t idle_entry();
    rx_entry_t e;
    e.valid = 1'b0;
    e.burst = 1'b0;
    e.dwell = 1'b0;
    e.drop = 1'b0;
    e.sample.hi = 0;
    e.sample.hq = 0;
    e.sample.vi = 0;
    e.sample.vq = 0;
    return e;
  endfunction

  initial begin : rx_driver
    rx_on_pins = idle_entry();
    wait (clocks_run);
    forever begin
      @(posedge clk_rx);
      #1;
      if (!rx_pause && rx_queue.size() > 0 &&
          !(rx_next_edge >= rx_blackout_start && rx_next_edge < rx_blackout_end))
        rx_on_pins = rx_queue.pop_front();
      else
        rx_on_pins = idle_entry();
      rx_valid = rx_on_pins.valid;
      rx_burst = rx_on_pins.burst;
      if (rx_on_pins.valid) begin
        rx_h_i = 14'(rx_on_pins.sample.hi);
        rx_h_q = 14'(rx_on_pins.sample.hq);
        rx_v_i = 14'(rx_on_pins.sample.vi);
        rx_v_q = 14'(rx_on_pins.sample.vq);
        rx_dwell = rx_on_pins.dwell;
      end else begin
        rx_h_i = 14'(random.bits32());
        rx_h_q = 14'(random.bits32());
        rx_v_i = 14'(random.bits32());
        rx_v_q = 14'(random.bits32());
        rx_dwell = random.chance(30);
      end
    end
  end

  // RECEIVE TRACKING
  // The model takes each sample at the edge where the PRU takes it.
  sample_t burst_buffer [$];
  bit burst_open = 1'b0;
  bit burst_dwell = 1'b0;
  realtime burst_last_sample = 0.0;
  realtime last_burst_close = 0.0;
  realtime last_burst_last_sample = 0.0;
  bit last_burst_dwell = 1'b0;
  int bursts_closed = 0;
  longint samples_delivered = 0;   // rx_valid edges, for the overflow count
  bit model_active = 1'b0;
  realtime gate0_accept_time = 0.0;
  realtime last_gate_time = 0.0;
  bit flush_rule_broken = 1'b0;   // the next burst breaks the flush rule on purpose

  initial begin : rx_tracker
    rx_entry_t e;
    wait (clocks_run);
    forever begin
      @(rx_sample);
      e = rx_on_pins;
      if (e.valid)
        samples_delivered++;
      if (!model_active || rst_rx_n !== 1'b1 || rst_core_n !== 1'b1)
        continue;
      if (e.burst) begin
        if (!burst_open) begin
          // the stimulus must leave room for a flush before the next burst
          if (model.burst_gap > 0 && rx_next_edge < last_gate_time + real'(model.burst_gap) * core_period) begin
            if (!flush_rule_broken)
              fail($sformatf("bench stimulus: burst %0.1f ns after the last gate, the flush asks %0d core cycles",
                             rx_next_edge - last_gate_time, model.burst_gap));
            flush_rule_broken = 1'b0;
          end
          burst_open = 1'b1;
          burst_dwell = e.dwell;
          burst_buffer.delete();
        end
        if (e.valid) begin
          burst_buffer.push_back(e.sample);
          burst_last_sample = rx_next_edge;
        end
      end else begin
        if (burst_open) begin
          burst_open = 1'b0;
          model.burst(burst_buffer, burst_dwell);
          last_burst_close = rx_next_edge;
          last_burst_last_sample = burst_last_sample;
          last_burst_dwell = burst_dwell;
          bursts_closed++;
        end
        if (e.valid) begin
          if (e.drop) begin
            model.rx_overflow++;
          end else begin
            if (model.in_pulse && model.gate == 0)
              gate0_accept_time = rx_next_edge;
            model.gate_sample(e.sample, rx_next_edge);
            last_gate_time = rx_next_edge;
          end
        end
      end
    end
  end

  // MOMENT OUTPUT
  localparam int READY_HIGH = 0;
  localparam int READY_SAFE_STALLS = 1;
  localparam int READY_MANUAL = 2;
  int ready_mode = READY_HIGH;
  bit ready_manual = 1'b1;
  int stall_left = 0;
  int stall_after_gate = -1;
  int stall_length = 0;
  int high_run = 0;

  initial begin : mo_driver
    wait (clocks_run);
    forever begin
      @(posedge clk_core);
      #1;
      if (stall_left > 0) begin
        mo_ready = 1'b0;
        stall_left--;
        high_run = 0;
      end else begin
        case (ready_mode)
          READY_HIGH: mo_ready = 1'b1;
          READY_SAFE_STALLS: begin
            // stalls of one to four edges, far enough apart for the output FIFO to drain at 50 MHz
            if (high_run >= 40 && random.chance(4)) begin
              stall_left = random.range(1, 4) - 1;
              mo_ready = 1'b0;
              high_run = 0;
            end else begin
              mo_ready = 1'b1;
              high_run++;
            end
          end
          default: mo_ready = ready_manual;
        endcase
      end
    end
  end

  int core_reset_edges = 0;
  bit hold_word = 1'b0;
  logic [191:0] held_data;
  logic [8:0] held_gate;
  int words_received = 0;
  int loss_allowance = 0;
  int losses_seen = 0;
  int lost_gates [$];
  bit group_cut [int];
  bit measure_rate = 1'b0;
  int rate_words = 0;
  longint rate_first = 0;
  longint rate_last = 0;
  realtime gate0_valid_edge = 0.0;
  int gate0_words = 0;
  int received_gate [$];
  int received_data [$][LANES];
  bit keep_received = 1'b0;

  function automatic bit lanes_equal(logic [191:0] data, int lanes[LANES]);
    for (int l = 0; l < LANES; l++)
      if (int'(data[32*l +: 32]) != lanes[l])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void report_word(logic [191:0] data, logic [8:0] gate, word_t w);
    string lane_name [LANES] = '{"hh", "vv", "hv_re", "hv_im", "r1_re", "r1_im"};
    for (int l = 0; l < LANES; l++)
      if (int'(data[32*l +: 32]) != w.data[l])
        fail($sformatf("gate %0d lane %s: expected %0d, got %0d%s", gate, lane_name[l], w.data[l],
                       int'(data[32*l +: 32]), w.ambiguous ? $sformatf(" (or %0d)", w.alt[l]) : ""));
  endfunction

  function automatic void take_word(logic [191:0] data, logic [8:0] gate);
    word_t w;
    bit as_data;
    bit as_alt;
    words_received++;
    if (keep_received) begin
      int lanes [LANES];
      for (int l = 0; l < LANES; l++)
        lanes[l] = int'(data[32*l +: 32]);
      received_gate.push_back(int'(gate));
      received_data.push_back(lanes);
    end
    if (model.expected.size() == 0) begin
      fail($sformatf("unexpected moment word for gate %0d", gate));
      return;
    end
    while (loss_allowance > 0 && model.expected.size() > 1 && model.expected[0].gate != int'(gate)) begin
      lost_gates.push_back(model.expected[0].gate);
      void'(model.expected.pop_front());
      losses_seen++;
      loss_allowance--;
    end
    w = model.expected.pop_front();
    if (w.gate != int'(gate)) begin
      fail($sformatf("moment word for gate %0d where gate %0d was expected", gate, w.gate));
      return;
    end
    as_data = lanes_equal(data, w.data);
    as_alt = w.ambiguous && lanes_equal(data, w.alt);
    if (!w.ambiguous) begin
      if (!as_data)
        report_word(data, gate, w);
    end else if (as_alt && !as_data) begin
      if (group_cut.exists(w.group))
        fail($sformatf("gate %0d holds the cut pulse although a lower gate did not", gate));
    end else if (as_data && !as_alt) begin
      group_cut[w.group] = 1'b1;
    end else if (!as_data) begin
      report_word(data, gate, w);
    end
  endfunction

  initial begin : mo_monitor
    wait (clocks_run);
    forever begin
      @(core_sample);
      if (!checking)
        continue;
      if (rst_core_n !== 1'b1) begin
        if (core_reset_edges > 0 && mo_valid !== 1'b0)
          fail("mo_valid is high while rst_core_n is low");
        core_reset_edges++;
        hold_word = 1'b0;
        continue;
      end
      core_reset_edges = 0;
      if (hold_word && (mo_valid !== 1'b1 || mo_data !== held_data || mo_gate !== held_gate))
        fail("moment word changed or withdrew before mo_ready took it");
      if (mo_valid === 1'b1 && !hold_word && mo_gate == 9'd0) begin
        gate0_valid_edge = core_last_edge;
        gate0_words++;
      end
      if (mo_valid === 1'b1 && mo_ready === 1'b1) begin
        take_word(mo_data, mo_gate);
        if (measure_rate) begin
          if (rate_words == 0)
            rate_first = core_cycle;
          rate_last = core_cycle;
          rate_words++;
        end
        if (int'(mo_gate) == stall_after_gate) begin
          stall_left = stall_length;
          stall_after_gate = -1;
        end
      end
      hold_word = (mo_valid === 1'b1) && (mo_ready !== 1'b1);
      held_data = mo_data;
      held_gate = mo_gate;
    end
  end

  // AHB BUS
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [2:0] size;
    logic [1:0] trans;
    logic [31:0] wdata;
    bit expect_error;
    int id;
  } ahb_request_t;

  ahb_request_t ahb_queue [$];
  ahb_request_t address_phase;
  bit address_valid = 1'b0;
  ahb_request_t data_phase;
  bit data_valid = 1'b0;
  bit bus_dsel = 1'b1;
  bit bus_dsel_next = 1'b1;
  bit ahb_select_idle = 1'b1;     // hsel stays high with IDLE transfers between accesses
  bit ahb_random_mode = 1'b0;     // random transfers before the first reset
  int next_request_id = 1;
  bit done_error [int];
  logic [31:0] done_data [int];
  int error_cycle = 0;
  int post_reset_edge = -1;      // clk_fab edges since the fabric reset ended, while its effect lasts
  int sampled_edge = 0;          // the edge after the release at which the last transfer was sampled
  int fab_reset_edges = 0;

  assign ahb_hready = bus_dsel ? ahb_hreadyout : 1'b1;

  function automatic void check_response(bit expect_ready, bit expect_resp, string where);
    if (ahb_hreadyout !== expect_ready || ahb_hresp !== expect_resp)
      fail($sformatf("AHB %s: hreadyout %b hresp %b, expected %b %b", where, ahb_hreadyout, ahb_hresp,
                     expect_ready, expect_resp));
  endfunction

  initial begin : ahb_master
    bit ready;
    bit sampled;
    wait (clocks_run);
    forever begin
      @(fab_sample);
      ready = (ahb_hready === 1'b1);
      sampled = ready && ahb_hsel && ahb_htrans[1] && address_valid;

      // response checks
      if (checking) begin
        if (rst_fab_n !== 1'b1) begin
          if (fab_reset_edges > 0 && ahb_hreadyout !== 1'b0)
            fail("ahb_hreadyout is high while rst_fab_n is low");
          fab_reset_edges++;
          post_reset_edge = 0;
        end else if (post_reset_edge >= 0) begin
          // after the release the slave may wait, then ends the waiting transfer with OKAY or a two-cycle ERROR
          post_reset_edge++;
          if (sampled)
            sampled_edge = post_reset_edge;
          if (bus_dsel) begin
            if (error_cycle == 1) begin
              check_response(1'b1, 1'b1, "second ERROR cycle after the fabric reset");
              error_cycle = 0;
              post_reset_edge = -1;
            end else if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1) begin
              error_cycle = 1;
            end else if (ahb_hresp !== 1'b0) begin
              fail("ERROR response after the fabric reset without its first cycle");
            end else if (ahb_hreadyout === 1'b1) begin
              post_reset_edge = -1;
            end
          end
          if (post_reset_edge >= 3 && sampled)
            post_reset_edge = -1;
          if (post_reset_edge >= 8) begin
            if (bus_dsel)
              fail("the slave still waits 8 edges after the fabric reset");
            post_reset_edge = -1;
          end
        end else if (bus_dsel) begin
          if (data_valid && data_phase.expect_error) begin
            if (error_cycle == 0) begin
              check_response(1'b0, 1'b1, $sformatf("first ERROR cycle of address 0x%03h", data_phase.address));
              error_cycle = 1;
            end else begin
              check_response(1'b1, 1'b1, $sformatf("second ERROR cycle of address 0x%03h", data_phase.address));
              error_cycle = 0;
            end
          end else begin
            check_response(1'b1, 1'b0, data_valid ? $sformatf("OKAY of address 0x%03h", data_phase.address) :
                                                    "idle data phase");
          end
        end
      end

      if (rst_fab_n === 1'b1)
        fab_reset_edges = 0;

      // bus state at this edge
      if (ready) begin
        if (bus_dsel && data_valid) begin
          done_error[data_phase.id] = (ahb_hresp === 1'b1);
          done_data[data_phase.id] = ahb_hrdata;
          // The response at the first edge of the fabric reset is not judged, and a write that ends there is lost.
          if (rst_fab_n === 1'b1) begin
            if ((ahb_hresp === 1'b1) != data_phase.expect_error && checking)
              fail($sformatf("AHB %s of 0x%03h ended with %s", data_phase.write ? "write" : "read",
                             data_phase.address, (ahb_hresp === 1'b1) ? "ERROR" : "OKAY"));
            if (ahb_hresp !== 1'b1 && data_phase.write)
              model.write_register(data_phase.address, data_phase.wdata);
          end
        end
        data_valid = sampled;
        if (sampled) begin
          data_phase = address_phase;
          // a transfer taken in the fabric reset or at the first two edges after it ends with ERROR
          if (rst_fab_n !== 1'b1 || (post_reset_edge >= 1 && post_reset_edge < 3))
            data_phase.expect_error = 1'b1;
        end
        error_cycle = 0;
        bus_dsel_next = ahb_hsel;
        if (sampled || !ahb_htrans[1])
          address_valid = 1'b0;
      end else if (bus_dsel && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0 && address_valid) begin
        // first ERROR cycle: the master withdraws the next transfer and repeats it later
        ahb_queue.push_front(address_phase);
        address_valid = 1'b0;
        bus_dsel_next = bus_dsel;
      end else begin
        bus_dsel_next = bus_dsel;
      end

      @(posedge clk_fab);
      #1;
      bus_dsel = bus_dsel_next;
      if (data_valid && data_phase.write)
        ahb_hwdata = data_phase.wdata;
      else
        ahb_hwdata = random.bits32();
      if (!address_valid && ahb_queue.size() > 0) begin
        address_phase = ahb_queue.pop_front();
        address_valid = 1'b1;
      end
      if (address_valid) begin
        ahb_hsel = 1'b1;
        ahb_htrans = address_phase.trans;
        ahb_haddr = address_phase.address;
        ahb_hwrite = address_phase.write;
        ahb_hsize = address_phase.size;
      end else if (ahb_random_mode) begin
        ahb_hsel = random.chance(50);
        ahb_htrans = 2'(random.bits32());
        ahb_haddr = 12'(random.bits32());
        ahb_hwrite = random.chance(50);
        ahb_hsize = 3'(random.bits32());
      end else begin
        ahb_hsel = ahb_select_idle;
        ahb_htrans = {1'b0, random.chance(30)};
        ahb_haddr = 12'(random.bits32());
        ahb_hwrite = random.chance(50);
        ahb_hsize = 3'(random.bits32());
      end
    end
  end

  // STIMULUS
  realtime cut_window = 500.0;    // receive samples this close before a receive reset may be cut

  // SRAM WRITES
  // Every lane and the previous-H store write their SRAM once for each gate taken, and at no other time. The counts
  // start when the first reset ends, since a random start may write before it.
  localparam int SRAMS = 7;
  localparam string SRAM_UNITS [SRAMS] = '{"u_lane_hh.", "u_lane_vv.", "u_lane_hv_re.", "u_lane_hv_im.", "u_lane_r1_re.",
                                         "u_lane_r1_im.", "u_prev_h."};
  longint unsigned sram_writes_start [string];
  bit sram_counting = 1'b0;

  function automatic void start_sram_count();
    sram_writes_start = sram_activity::writes;
    sram_counting = 1'b1;
  endfunction

  function automatic bit name_has(string name, string part);
    for (int k = 0; k + part.len() <= name.len(); k++)
      if (name.substr(k, k + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_sram_writes(string label);
    longint writes;
    int found;
    if (!sram_counting) begin
      fail($sformatf("%s: SRAM writes were never counted", label));
      return;
    end
    if (sram_activity::writes.size() != SRAMS)
      fail($sformatf("%s: %0d SRAM instances counted their writes, not %0d", label, sram_activity::writes.size(), SRAMS));
    foreach (SRAM_UNITS[u]) begin
      found = 0;
      foreach (sram_activity::writes[name]) begin
        if (!name_has(name, SRAM_UNITS[u]))
          continue;
        found++;
        writes = longint'(sram_activity::writes[name]) - longint'(sram_writes_start[name]);
        if (writes > model.gate_writes || writes < model.gate_writes - model.write_slack)
          fail($sformatf("%s: %s wrote its SRAM %0d times for %0d gates taken (%0d of them possibly cut by a reset)",
                         label, name, writes, model.gate_writes, model.write_slack));
      end
      if (found != 1)
        fail($sformatf("%s: %0d SRAM instances in %s", label, found, SRAM_UNITS[u]));
    end
  endfunction

  // SIGNALS
  localparam int TARGET_COHERENT = 0;
  localparam int TARGET_RANDOM = 1;
  localparam int TARGET_FULL_SCALE = 2;
  localparam int TARGET_MIXED = 3;
  localparam int TARGET_WEAK = 4;

  typedef struct {
    real alpha_h;           // turns per receive sample
    real alpha_dv;          // alpha_v - alpha_h
    real drift;             // change of alpha_dv per pulse
    real burst_amplitude;
    real target_amplitude;
    real noise;
    int target;
    real v_scale;
    real dp_phase;          // turns
    real burst_phase;       // fixed start phase of both bursts when fixed_phase is set
    bit fixed_phase;
    bit wide;               // each pulse draws its offsets, burst amplitude and burst kind over the full range
  } scene_t;

  scene_t scene;

  // per pulse
  real pulse_theta_h;
  real pulse_theta_v;
  real pulse_alpha_h;
  real pulse_alpha_v;
  real pulse_amplitude;
  bit pulse_random_burst;
  int pulses_generated = 0;

  typedef struct {
    bit dwell;
    int burst_samples;
    int burst_gaps;     // rx_valid-low cycles inside the burst
    int burst_trail;    // rx_valid-low cycles after the last burst sample with rx_burst still high
    int delay;          // receive cycles from the last burst sample to gate 0
    int spacing;
    int gates;          // gate samples sent
    int tail;           // idle receive cycles after the last gate
    int pause_after;    // gate after which the receiver pauses, or -1
    int pause;          // length of that pause in receive cycles
    int drop_from;      // gate samples from here up to drop_to are expected to meet a full FIFO
    int drop_to;
    bit burst_same;     // repeat the last burst exactly
  } pulse_t;

  sample_t repeated_burst [$];

  // rho_hv of a coherent target with noise-free bursts is 1 less half the variance of the V-H phase error.
  // Phasor steps of 2^-PHASOR_WIDTH turn on both channels give at most 6e-6 rad^2 (W = 10), table and rounding
  // errors 3e-6, and a tracker error under 5e-6 turn per sample over at most 700 samples 4.8e-4, so 1 - rho_hv
  // stays under 2.5e-4 and the bound leaves a margin of eight.
  localparam real RHO_BOUND = 0.998;

  // PROCEDURES
  // The procedures sit in a class, so the simulator compiles each of them once and not at every call.
  class procedures;

    // AHB ACCESS
    function automatic int ahb_issue(bit write, logic [11:0] address, logic [31:0] wdata,
                                     logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10);
      ahb_request_t r;
      r.write = write;
      r.address = address;
      r.size = size;
      r.trans = trans;
      r.wdata = wdata;
      r.expect_error = pru_model::access_error(address, write, size);
      r.id = next_request_id++;
      ahb_queue.push_back(r);
      return r.id;
    endfunction

    task automatic ahb_wait(int id, output logic [31:0] data, output bit error);
      int guard;
      guard = 0;
      while (!done_error.exists(id) && guard < 2000) begin
        @(posedge clk_fab);
        guard++;
      end
      if (!done_error.exists(id)) begin
        fail($sformatf("AHB transfer %0d never completed", id));
        data = 32'd0;
        error = 1'b1;
        return;
      end
      data = done_data[id];
      error = done_error[id];
      done_error.delete(id);
      done_data.delete(id);
    endtask

    task automatic ahb_write(logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
      logic [31:0] unused;
      bit error;
      ahb_wait(ahb_issue(1'b1, address, data, size), unused, error);
    endtask

    task automatic ahb_read(logic [11:0] address, output logic [31:0] data, input logic [2:0] size = 3'd2);
      bit error;
      ahb_wait(ahb_issue(1'b0, address, 32'd0, size), data, error);
    endtask

    // REGISTER CHECKS
    task automatic check_register(logic [11:0] address, string name);
      logic [31:0] value;
      logic [31:0] expected;
      bit checked;
      ahb_read(address, value);
      expected = model.read_register(address, checked);
      if (checked && value !== expected)
        fail($sformatf("register %s: expected 0x%08h (%0d), got 0x%08h (%0d)", name, expected, expected,
                       value, value));
    endtask

    task automatic check_registers();
      check_register(REG_ID, "ID");
      check_register(REG_CTRL, "CTRL");
      check_register(REG_GATES, "GATES");
      check_register(REG_GATE_DELAY, "GATE_DELAY");
      check_register(REG_GATE_SPACING, "GATE_SPACING");
      check_register(REG_K1, "K1");
      check_register(REG_K2, "K2");
      check_register(REG_STATUS, "STATUS");
      check_register(REG_RX_OVERFLOW, "RX_OVERFLOW");
      check_register(REG_MO_DROP, "MO_DROP");
      check_register(REG_GATE_EXCESS, "GATE_EXCESS");
      check_register(REG_PULSE_ERROR, "PULSE_ERROR");
      check_register(REG_TRACK_X1, "TRACK_X1");
      check_register(REG_TRACK_X2, "TRACK_X2");
      check_register(REG_DWELL, "DWELL");
    endtask

    task automatic configure(config_t c);
      ahb_write(REG_CTRL, {31'd0, c.acquire});
      // A second write sets the bypass, so that a set without it keeps the bus traffic that it had before.
      if (c.bypass)
        ahb_write(REG_CTRL, {30'd0, c.bypass, c.acquire});
      ahb_write(REG_GATES, 32'(c.gates));
      ahb_write(REG_GATE_DELAY, 32'(c.delay));
      ahb_write(REG_GATE_SPACING, 32'(c.spacing));
      ahb_write(REG_K1, 32'(c.k1));
      ahb_write(REG_K2, 32'(c.k2));
      config_settle();
    endtask

    // A dwell that starts within about 20 core cycles of a write may still take the old set.
    task automatic config_settle();
      repeat (60)
        @(posedge clk_core);
    endtask

    // CONFIGURATION
    function automatic config_t make_config(int gates, int delay, int spacing, bit acquire = 1'b0,
                                            int k1 = 16'h8000, int k2 = 16'h199A);
      config_t c;
      c.gates = gates - 1;
      c.delay = delay;
      c.spacing = spacing;
      c.acquire = acquire;
      c.k1 = k1;
      c.k2 = k2;
      c.bypass = 1'b0;
      return c;
    endfunction

    // RESETS
    function automatic realtime next_edge_after(realtime next_edge, realtime period, realtime t);
      realtime e;
      e = next_edge;
      while (e < t)
        e = e + period;
      return e;
    endfunction

    // First receive edge at which a sample is served normally after a release at the current time:
    // one clk_rx cycle after both the second clk_rx and the third clk_core edge.
    function automatic realtime receive_ready_edge();
      realtime rx_second;
      realtime core_third;
      realtime reach;
      rx_second = rx_next_edge + rx_period;
      core_third = core_next_edge + 2.0 * core_period;
      reach = (rx_second > core_third) ? rx_second : core_third;
      return next_edge_after(rx_next_edge, rx_period, reach + rx_period - 0.001);
    endfunction

    // Asserts the chosen resets now, holds them for length ns and releases them.
    task automatic reset_pulse(bit core, bit rx, bit fab, realtime length);
      bit fifo;
      fifo = core || rx;
      if (fifo) begin
        rx_blackout_start = $realtime + length;
        rx_blackout_end = 1.0e12;
      end
      if (core)
        rst_core_n = 1'b0;
      if (rx)
        rst_rx_n = 1'b0;
      if (fab)
        rst_fab_n = 1'b0;
      if (model_active) begin
        if (rx && !core)
          model.cut_uncertain($realtime, cut_window);
        if (core) begin
          model.core_reset();
          group_cut.delete();
        end
        if (rx)
          model.rx_reset();
        if (fab)
          model.fab_reset();
      end
      if (fab && data_valid && bus_dsel)
        data_phase.expect_error = 1'b1;
      burst_open = burst_open && !fifo;
      #(length);
      if (core)
        rst_core_n = 1'b1;
      if (rx)
        rst_rx_n = 1'b1;
      if (fab)
        rst_fab_n = 1'b1;
      if (fifo)
        rx_blackout_end = receive_ready_edge();
    endtask

    // Starts reset_pulse at time t_start without waiting for it.
    task automatic reset_at(realtime t_start, bit core, bit rx, bit fab, realtime length);
      fork
        begin
          wait_until(t_start);
          reset_pulse(core, rx, fab, length);
        end
      join_none
    endtask

    // Reads DWELL while a core reset that starts at t holds, and expects the set from before the reset in every
    // read that ends before the release.
    task automatic check_status_through_core_reset(realtime t);
      logic [31:0] set_before;
      logic [31:0] data;
      realtime release_time;
      bit checked;
      int reads;
      set_before = model.read_register(REG_DWELL, checked);
      wait_until(t);
      release_time = t + 100.0;
      reset_at(t, 1'b1, 1'b0, 1'b0, 100.0);
      #0.01;
      reads = 0;
      while ($realtime < release_time) begin
        ahb_read(REG_DWELL, data);
        if ($realtime > release_time)
          break;
        reads++;
        if (data !== set_before)
          fail($sformatf("DWELL read 0x%08h during a core reset, the set from before it was 0x%08h", data, set_before));
      end
      if (reads == 0)
        fail("no DWELL read ended within the core reset");
      wait_fifo_ready();
    endtask

    task automatic wait_fifo_ready();
      while ($realtime < rx_blackout_end && rx_blackout_end < 1.0e11)
        @(posedge clk_rx);
    endtask

    // SIGNALS
    function automatic scene_t default_scene();
      scene_t s;
      s.alpha_h = 1.3e-3;
      s.alpha_dv = 2.1e-4;
      s.drift = 1.5e-6;
      s.burst_amplitude = 5200.0;
      s.target_amplitude = 1800.0;
      s.noise = 0.0;
      s.target = TARGET_MIXED;
      s.v_scale = 0.85;
      s.dp_phase = 0.07;
      s.burst_phase = 0.125;
      s.fixed_phase = 1'b0;
      s.wide = 1'b0;
      return s;
    endfunction

    function automatic int quantize(real value);
      int v;
      v = int'($floor(value + 0.5));
      if (v > 8191)
        v = 8191;
      if (v < -8192)
        v = -8192;
      return v;
    endfunction

    function automatic sample_t burst_sample(int t);
      sample_t s;
      real ph;
      real pv;
      if (pulse_random_burst) begin
        s.hi = random.range(-8192, 8191);
        s.hq = random.range(-8192, 8191);
        s.vi = random.range(-8192, 8191);
        s.vq = random.range(-8192, 8191);
        return s;
      end
      ph = TURN * (pulse_theta_h + pulse_alpha_h * real'(t));
      pv = TURN * (pulse_theta_v + pulse_alpha_v * real'(t));
      s.hi = quantize(pulse_amplitude * $cos(ph) + scene.noise * random.gauss());
      s.hq = quantize(pulse_amplitude * $sin(ph) + scene.noise * random.gauss());
      s.vi = quantize(pulse_amplitude * $cos(pv) + scene.noise * random.gauss());
      s.vq = quantize(pulse_amplitude * $sin(pv) + scene.noise * random.gauss());
      return s;
    endfunction

    function automatic sample_t corner_sample();
      sample_t s;
      s.hi = random.chance(50) ? -8192 : 8191;
      s.hq = random.chance(50) ? -8192 : 8191;
      s.vi = random.chance(50) ? -8192 : 8191;
      s.vq = random.chance(50) ? -8192 : 8191;
      if (random.chance(50)) begin
        s.hq = s.hi;
        s.vq = s.vi;
      end
      return s;
    endfunction

    function automatic sample_t gate_sample_value(int t, int gate);
      sample_t s;
      real ph;
      real pv;
      real t_re;
      real t_im;
      int kind;
      kind = scene.target;
      if (kind == TARGET_MIXED) begin
        case ((gate * 7 + pulses_generated * 3) % 16)
          0, 1, 2: kind = TARGET_RANDOM;
          3: kind = TARGET_FULL_SCALE;
          default: kind = TARGET_COHERENT;
        endcase
      end
      case (kind)
        TARGET_RANDOM: begin
          s.hi = random.range(-8192, 8191);
          s.hq = random.range(-8192, 8191);
          s.vi = random.range(-8192, 8191);
          s.vq = random.range(-8192, 8191);
        end
        TARGET_FULL_SCALE: s = corner_sample();
        default: begin
          t_re = scene.target_amplitude * random.gauss() / 1.41421356;
          t_im = scene.target_amplitude * random.gauss() / 1.41421356;
          if (kind == TARGET_WEAK) begin
            t_re = 20.0 * random.gauss();
            t_im = 20.0 * random.gauss();
          end
          ph = TURN * (pulse_theta_h + pulse_alpha_h * real'(t));
          pv = TURN * (pulse_theta_v + pulse_alpha_v * real'(t) + scene.dp_phase);
          s.hi = quantize(t_re * $cos(ph) - t_im * $sin(ph) + scene.noise * random.gauss());
          s.hq = quantize(t_re * $sin(ph) + t_im * $cos(ph) + scene.noise * random.gauss());
          s.vi = quantize(scene.v_scale * (t_re * $cos(pv) - t_im * $sin(pv)) + scene.noise * random.gauss());
          s.vq = quantize(scene.v_scale * (t_re * $sin(pv) + t_im * $cos(pv)) + scene.noise * random.gauss());
        end
      endcase
      return s;
    endfunction

    // PULSES
    function automatic rx_entry_t sample_entry(sample_t s, bit burst, bit dwell);
      rx_entry_t e;
      e.valid = 1'b1;
      e.burst = burst;
      e.dwell = dwell;
      e.drop = 1'b0;
      e.sample = s;
      return e;
    endfunction

    function automatic pulse_t make_pulse(bit dwell, int burst_samples, int delay, int spacing, int gates,
                                          int tail);
      pulse_t p;
      p.dwell = dwell;
      p.burst_samples = burst_samples;
      p.burst_gaps = 0;
      p.burst_trail = 0;
      p.delay = delay;
      p.spacing = spacing;
      p.gates = gates;
      p.tail = tail;
      p.pause_after = -1;
      p.pause = 0;
      p.drop_from = -1;
      p.drop_to = -1;
      p.burst_same = 1'b0;
      return p;
    endfunction

    task automatic queue_pulse(pulse_t p);
      rx_entry_t e;
      int t;
      int t_last;
      int gaps_left;
      int placed;
      int t_gate;
      sample_t s;
      sample_t burst [$];
      if (scene.fixed_phase) begin
        pulse_theta_h = scene.burst_phase;
        pulse_theta_v = scene.burst_phase;
      end else begin
        pulse_theta_h = random.uniform();
        pulse_theta_v = random.uniform();
      end
      pulse_alpha_h = scene.alpha_h;
      pulse_alpha_v = scene.alpha_h + scene.alpha_dv;
      pulse_amplitude = scene.burst_amplitude;
      pulse_random_burst = 1'b0;
      if (scene.wide) begin
        pulse_alpha_h = random.uniform() - 0.5;
        pulse_alpha_v = pulse_alpha_h + random.uniform() - 0.5;
        pulse_amplitude = 10.0 ** (1.3 + 2.6 * random.uniform());
        pulse_random_burst = random.chance(20);
      end
      t = 0;
      placed = 0;
      gaps_left = p.burst_gaps;
      while (placed < p.burst_samples) begin
        if (placed > 0 && gaps_left > 0 && random.chance(20)) begin
          e = idle_entry();
          e.burst = 1'b1;
          rx_queue.push_back(e);
          gaps_left--;
        end else begin
          if (p.burst_same && repeated_burst.size() > placed)
            s = repeated_burst[placed];
          else
            s = burst_sample(t);
          burst.push_back(s);
          rx_queue.push_back(sample_entry(s, 1'b1, (placed == 0) ? p.dwell : random.chance(50)));
          placed++;
        end
        t++;
      end
      if (!p.burst_same)
        repeated_burst = burst;
      t_last = t - 1;
      for (int k = 0; k < p.burst_trail; k++) begin
        e = idle_entry();
        e.burst = 1'b1;
        rx_queue.push_back(e);
        t++;
      end
      for (int g = 0; g < p.gates; g++) begin
        t_gate = t_last + p.delay + g * p.spacing;
        if (p.pause_after >= 0 && g > p.pause_after)
          t_gate = t_gate + p.pause;
        while (t < t_gate) begin
          rx_queue.push_back(idle_entry());
          t++;
        end
        e = sample_entry(gate_sample_value(t, g), 1'b0, random.chance(50));
        e.drop = (g >= p.drop_from && g <= p.drop_to);
        rx_queue.push_back(e);
        t++;
      end
      if (p.gates == 0) begin
        rx_queue.push_back(idle_entry());
        t++;
      end
      for (int k = 0; k < p.tail; k++)
        rx_queue.push_back(idle_entry());
      scene.alpha_dv = scene.alpha_dv + scene.drift;
      pulses_generated++;
    endtask

    task automatic queue_idle(int cycles);
      for (int k = 0; k < cycles; k++)
        rx_queue.push_back(idle_entry());
    endtask

    task automatic wait_rx_below(int entries);
      while (rx_queue.size() >= entries)
        @(posedge clk_rx);
    endtask

    task automatic wait_rx_empty();
      wait_rx_below(1);
      repeat (3)
        @(posedge clk_rx);
    endtask

    // Idle receive cycles that put the next burst on the first clk_rx edge that the flush rule allows.
    function automatic int flush_limit_tail(int gates_old, int gates_new);
      return int'($ceil(real'(gates_old - gates_new + 40) * core_period / rx_period)) - 1;
    endfunction

    // Idle receive cycles that cover the flush after a pulse that lowered the gate count.
    function automatic int flush_tail(int gates_old, int gates_new);
      int cycles;
      cycles = gates_old - gates_new;
      if (cycles < 0)
        cycles = 0;
      return int'($ceil(real'(cycles + 48) * core_period / rx_period)) + 2;
    endfunction

    // QUIET POINTS
    task automatic drain_words(int limit_cycles = 4000);
      int n;
      n = 0;
      while (model.expected.size() > 0 && n < limit_cycles) begin
        @(posedge clk_core);
        n++;
      end
      if (model.expected.size() > 0) begin
        fail($sformatf("%0d moment words never came, the first for gate %0d", model.expected.size(),
                       model.expected[0].gate));
        model.expected.delete();
      end
    endtask

    task automatic settle(int core_cycles = 120);
      wait_rx_empty();
      repeat (core_cycles)
        @(posedge clk_core);
      drain_words();
      repeat (60)
        @(posedge clk_core);
    endtask

    task automatic checkpoint(string label);
      settle();
      check_registers();
      check_sram_writes(label);
      if (model.model_errors > 0)
        fail($sformatf("%0d reference model errors", model.model_errors));
      model.model_errors = 0;
      note($sformatf("checkpoint %s: %0d words so far, %0d errors", label, words_received, errors));
    endtask

    // START
    task automatic wait_until(realtime t);
      if (t > $realtime)
        #(t - $realtime);
    endtask

    task automatic start_clocks();
      core_phase = 1.0 + 12.0 * random.uniform();
      rx_phase = scan_follows_core ? core_phase : 1.0 + 18.0 * random.uniform();
      fab_phase = scan_follows_core ? core_phase : 1.0 + 15.0 * random.uniform();
      clocks_run = 1'b1;
      #0;
    endtask

    // The resets fall only after a few edges of every clock. A reset synchronizer that powers up at 0 would
    // otherwise give its domain no falling reset edge, and flops on an idle gated clock would keep their random
    // power-up values in simulation.
    task automatic power_on_reset();
      repeat (4) begin
        @(posedge clk_core);
        @(posedge clk_rx);
        @(posedge clk_fab);
      end
      #1;
      model_active = 1'b1;
      rst_core_n = 1'b0;
      rst_rx_n = 1'b0;
      rst_fab_n = 1'b0;
      #1;
      checking = 1'b1;
      #199;
      start_sram_count();
      rst_core_n = 1'b1;
      rst_rx_n = 1'b1;
      rst_fab_n = 1'b1;
      rx_blackout_start = 0.0;
      rx_blackout_end = receive_ready_edge();
      repeat (8)
        @(posedge clk_fab);
    endtask

    // TEST HELPERS
    task automatic queue_gates(int count, int spacing);
      rx_entry_t e;
      for (int g = 0; g < count; g++) begin
        for (int k = 1; k < spacing; k++)
          rx_queue.push_back(idle_entry());
        e = sample_entry(gate_sample_value(g * spacing, g), 1'b0, random.chance(50));
        rx_queue.push_back(e);
      end
    endtask

    task automatic queue_dwell(int pulses, int burst_samples, int gates, int tail);
      for (int k = 0; k < pulses; k++)
        queue_pulse(make_pulse(k == 0, burst_samples, model.registers.delay, model.registers.spacing, gates, tail));
    endtask

    // Waits until the model has taken gate g of the pulse in progress.
    task automatic wait_gate(int g);
      int guard;
      guard = 0;
      while (!(model.in_pulse && model.gate > g) && guard < 200000) begin
        @(posedge clk_rx);
        guard++;
      end
      if (guard >= 200000)
        fail($sformatf("gate %0d of the pulse never arrived", g));
    endtask

    task automatic expect_losses(int count, int first_gate, int last_gate);
      if (losses_seen != count)
        fail($sformatf("%0d moment words lost where %0d were expected", losses_seen, count));
      foreach (lost_gates[k])
        if (lost_gates[k] < first_gate || lost_gates[k] > last_gate)
          fail($sformatf("lost word of gate %0d lies outside gates %0d to %0d", lost_gates[k], first_gate, last_gate));
      model.mo_drop += losses_seen;
      losses_seen = 0;
      loss_allowance = 0;
      lost_gates.delete();
    endtask

    // rho_hv of every gate kept since keep_received was set
    task automatic check_rho(string label, real bound);
      real hh;
      real vv;
      real re;
      real im;
      real rho;
      real worst;
      int n;
      worst = 1.0;
      n = 0;
      foreach (received_gate[k]) begin
        hh = real'(received_data[k][0]);
        vv = real'(received_data[k][1]);
        re = real'(received_data[k][2]);
        im = real'(received_data[k][3]);
        if (hh <= 0.0 || vv <= 0.0) begin
          fail($sformatf("%s: gate %0d has no power", label, received_gate[k]));
          continue;
        end
        rho = $sqrt(re * re + im * im) / $sqrt(hh * vv);
        if (rho < worst)
          worst = rho;
        if (rho < bound)
          fail($sformatf("%s: gate %0d rho_hv %0.5f below %0.4f", label, received_gate[k], rho, bound));
        n++;
      end
      note($sformatf("%s: lowest rho_hv %0.6f over %0d gates (bound %0.4f)", label, worst, n, bound));
      received_gate.delete();
      received_data.delete();
      keep_received = 1'b0;
    endtask

    // WORKLOAD
    task automatic test_workload();
      config_t c;
      pulse_t p;
      int bypass_dwell;
      c = make_config(512, 25, 1);
      configure(c);
      scene = default_scene();
      ready_mode = READY_SAFE_STALLS;
      // at least one of the dwells whose words are sent runs with CORR_BYPASS
      bypass_dwell = random.range(0, 3);
      for (int d = 0; d < 6; d++) begin
        scene.wide = (d == 3 || d == 4);
        for (int k = 0; k < ((d == 5) ? 1 : 3); k++) begin
          p = make_pulse(k == 0, scene.wide ? random.range(4, 128) : random.range(16, 48), model.registers.delay,
                         model.registers.spacing, 512, random.chance(30) ? random.range(1, 3) : random.range(8, 40));
          p.burst_gaps = random.chance(30) ? random.range(1, 4) : 0;
          queue_pulse(p);
          wait_rx_below(300);
          if (k == 2) begin
            c.delay = random.range(25, 40);
            c.spacing = (d == 2) ? 2 : 1;
            c.k1 = random.range(16'h2000, 16'hC000);
            c.k2 = random.range(16'h0800, 16'h3000);
            c.acquire = random.chance(30);
            c.bypass = (d == bypass_dwell) || random.chance(50);
            configure(c);
          end
        end
      end
      checkpoint("workload");
    endtask

    // THROUGHPUT AND OUTPUT STALLS
    task automatic test_throughput();
      int rate;
      configure(make_config(512, 38, 1));
      scene = default_scene();
      ready_mode = READY_HIGH;
      queue_pulse(make_pulse(1, 32, 38, 1, 512, 40));
      wait_rx_empty();
      repeat (60)
        @(posedge clk_core);

      // gate rate in a first pulse
      rate_words = 0;
      measure_rate = 1'b1;
      queue_pulse(make_pulse(1, 32, 38, 1, 512, 40));
      wait_rx_empty();
      repeat (60)
        @(posedge clk_core);
      measure_rate = 1'b0;
      if (rate_words != 512)
        fail($sformatf("%0d words in the measured first pulse, expected 512", rate_words));
      rate = (rate_words > 0) ? (rate_words * 100) / int'(rate_last - rate_first + 1) : 0;
      note($sformatf("%0d words in %0d core cycles", rate_words, rate_last - rate_first + 1));
      $display("FIGURE gate_rate_pct %0d", rate);

      // mo_ready low for three edges loses nothing
      stall_after_gate = 100;
      stall_length = 3;
      queue_pulse(make_pulse(1, 32, 38, 1, 512, 40));
      settle();
      expect_losses(0, 0, 0);

      // the fourth low edge loses exactly one word
      loss_allowance = 1;
      stall_after_gate = 200;
      stall_length = 4;
      queue_pulse(make_pulse(1, 32, 38, 1, 512, 40));
      settle();
      expect_losses(1, 201, 212);

      queue_pulse(make_pulse(1, 32, 38, 1, 512, 40));
      checkpoint("throughput");
    endtask

    // BURST-TO-GATE LATENCY
    task automatic test_latency();
      int worst;
      int latency;
      int marker;
      int guard;
      bit window;
      int delay;
      realtime span;
      worst = -1000;
      scene = default_scene();
      ready_mode = READY_HIGH;
      for (int d = 0; d < 14; d++) begin
        window = (d % 3 == 2);
        delay = window ? 25 : 1;
        configure(make_config(12, delay, 1));
        marker = gate0_words;
        queue_pulse(make_pulse(1, random.range(8, 64), delay, 1, 12, 110 + random.range(0, 7)));
        if (d % 2 == 1)
          queue_pulse(make_pulse(0, random.range(8, 64), delay, 1, 12, 110));
        if (d > 0) begin
          guard = 0;
          while (gate0_words == marker && guard < 5000) begin
            @(posedge clk_core);
            guard++;
          end
          if (gate0_words == marker) begin
            fail("no word for gate 0 in a first pulse");
          end else if (window) begin
            // the burst closes when rx_burst falls, so gate 0 goes straight through once it arrives
            span = gate0_valid_edge - gate0_accept_time;
            if (span > 2.0 * rx_period + 20.0 * core_period)
              fail($sformatf("gate 0 word %0.1f ns after gate 0 arrived in the receive window", span));
          end else begin
            // the input FIFO takes 2 clk_rx and 3 clk_core cycles before the latency's first, the output 3 after it
            span = gate0_valid_edge - (last_burst_last_sample + 2.0 * rx_period);
            latency = int'($ceil(span / core_period)) - 3 - 3;
            if (latency > worst)
              worst = latency;
            note($sformatf("burst-to-gate latency %0d cycles", latency));
          end
        end
        wait_rx_empty();
      end
      if (worst < 0)
        fail("no burst-to-gate latency was measured");
      $display("FIGURE burst_latency_cycles %0d", worst);
      checkpoint("latency");
    endtask

    // INPUT ERRORS, OVERFLOW AND STALLS
    task automatic test_inputs();
      int wide_delay [5] = '{25, 300, 4095, 1234, 60};
      int wide_spacing [5] = '{1, 255, 16, 77, 200};
      pulse_t p;
      scene = default_scene();
      ready_mode = READY_HIGH;

      // FIFO overflow: a fast receive clock fills the FIFO while the core works on the burst
      configure(make_config(64, 25, 1));
      queue_pulse(make_pulse(1, 16, 25, 1, 64, 40));
      settle();
      // Each round moves the FIFO pointers by 5 entries, so the full FIFO meets every entry, and loses 1 to 8 gates.
      for (int round = 0; round < 16; round++) begin
        queue_gates(1, 2);
        wait_rx_empty();
        set_rx_period(5.0);
        p = make_pulse(round % 4 == 1, 4, 27, 1, 16 + round % 8 + 1, 100);
        p.drop_from = 16;
        p.drop_to = 16 + round % 8;
        queue_pulse(p);
        queue_gates(48, 4);
        queue_idle(60);
        wait_rx_empty();
        set_rx_period(20.0);
        check_register(REG_RX_OVERFLOW, $sformatf("RX_OVERFLOW after overflow round %0d", round));
      end
      checkpoint("overflow rounds");
      reset_pulse(1'b0, 1'b1, 1'b0, 100.0);
      checkpoint("receive reset clears RX_OVERFLOW");

      // stall of four edges at 50 MHz loses nothing
      configure(make_config(128, 25, 1));
      stall_after_gate = 30;
      stall_length = 4;
      queue_pulse(make_pulse(1, 24, 25, 1, 128, 30));

      // malformed pulses
      queue_pulse(make_pulse(0, 3, 25, 1, 10, 30));
      queue_pulse(make_pulse(0, 24, 25, 1, 128, 30));
      queue_pulse(make_pulse(0, 140, 25, 1, 128, 30));
      queue_pulse(make_pulse(0, 24, 25, 1, 134, 30));
      checkpoint("malformed pulses");
      expect_losses(0, 0, 0);

      reset_pulse(1'b0, 1'b1, 1'b0, 100.0);
      queue_gates(10, 2);
      queue_idle(30);
      queue_pulse(make_pulse(0, 24, 25, 1, 20, 30));
      queue_pulse(make_pulse(0, 2, 25, 1, 20, 30));
      queue_pulse(make_pulse(1, 140, 25, 1, 128, 30));
      checkpoint("gates without a burst, long dwell burst");

      // a dwell start with a short burst starts nothing, and pulses are ignored until a valid one
      queue_pulse(make_pulse(0, 24, 25, 1, 128, 30));
      queue_pulse(make_pulse(1, 3, 25, 1, 20, 30));
      queue_pulse(make_pulse(0, 24, 25, 1, 128, 30));
      queue_pulse(make_pulse(0, 3, 25, 1, 20, 30));
      queue_pulse(make_pulse(1, 24, 25, 1, 128, 30));
      queue_pulse(make_pulse(0, 24, 25, 1, 128, 30));
      queue_pulse(make_pulse(1, 24, 25, 1, 128, 30));
      checkpoint("short dwell burst");

      // long bursts whose last samples meet the FIFO full while the core works on the first 128: the samples lost
      // are counted, the first 128 are used and the gates follow as usual
      for (int length = 144; length <= 147; length++) begin
        queue_pulse(make_pulse(0, length, 25, 1, 128, 30));
        wait_rx_empty();
        take_overflow(length - 128, $sformatf("a burst of %0d samples", length));
      end
      queue_pulse(make_pulse(1, 24, 25, 1, 128, 30));
      checkpoint("long bursts into a full FIFO");

      // extreme configuration values: the sums follow the formulas whatever the signal
      configure(make_config(32, 0, 0, 1'b0, 16'h0000, 16'h0000));
      queue_pulse(make_pulse(1, 24, 25, 1, 32, flush_tail(128, 32)));
      queue_pulse(make_pulse(0, 24, 25, 1, 32, 30));
      wait_rx_below(40);
      configure(make_config(32, 4095, 255, 1'b1, 16'hFFFF, 16'hFFFF));
      queue_pulse(make_pulse(1, 128, 25, 1, 32, 30));
      queue_pulse(make_pulse(0, 128, 25, 1, 32, 30));
      queue_pulse(make_pulse(0, 4, 25, 1, 32, 30));
      wait_rx_below(40);
      configure(make_config(128, 25, 1));
      queue_pulse(make_pulse(1, 24, 25, 1, 128, 30));
      checkpoint("extreme configuration");

      // bursts over their full range: offsets, amplitudes, lengths, random samples, rx_burst held past the last
      // sample, and gate delays and spacings up to their register limits
      scene.wide = 1'b1;
      for (int k = 0; k < 40; k++) begin
        if (k % 8 == 0)
          configure(make_config(16, wide_delay[k / 8], wide_spacing[k / 8], k == 16, random.range(16'h1000, 16'hF000),
                                random.range(16'h0400, 16'hC000)));
        p = make_pulse(k % 8 == 0, random.range(4, 128), 25, 1, 16, (k == 0) ? flush_tail(128, 16) : 30);
        p.burst_gaps = random.chance(25) ? random.range(1, 6) : 0;
        p.burst_trail = random.chance(25) ? random.range(1, 3) : 0;
        queue_pulse(p);
        wait_rx_below(200);
      end
      scene.wide = 1'b0;
      queue_pulse(make_pulse(1, 24, 25, 1, 16, 30));
      checkpoint("bursts over their full range");

      // more than 128 pulses in a dwell
      configure(make_config(2, 1, 1, 1'b1));
      queue_pulse(make_pulse(1, 4, 1, 1, 2, flush_tail(16, 2)));
      for (int k = 0; k < 129; k++) begin
        p = make_pulse(0, 4, 1, 1, 2, 26);
        p.burst_same = 1'b1;
        queue_pulse(p);
        wait_rx_below(200);
      end
      queue_pulse(make_pulse(1, 4, 1, 1, 2, 26));
      checkpoint("pulse limit");

      // a long burst at the earliest receive edge that the flush rule allows loses nothing
      configure(make_config(128, 25, 1));
      queue_pulse(make_pulse(1, 24, 25, 1, 128, 30));
      wait_rx_empty();
      configure(make_config(16, 25, 1));
      queue_pulse(make_pulse(1, 24, 25, 1, 16, flush_limit_tail(128, 16)));
      queue_pulse(make_pulse(0, 128, 25, 1, 16, 30));
      settle();
      check_register(REG_RX_OVERFLOW, "RX_OVERFLOW after a long burst at the flush limit");
      queue_pulse(make_pulse(1, 24, 25, 1, 16, 30));
      checkpoint("long burst at the flush limit");

      // the same burst 2 clk_rx cycles behind the flush overflows the FIFO; only the count is stated
      configure(make_config(128, 25, 1));
      queue_pulse(make_pulse(1, 24, 25, 1, 128, 30));
      wait_rx_empty();
      configure(make_config(16, 25, 1));
      flush_rule_broken = 1'b1;
      queue_pulse(make_pulse(1, 24, 25, 1, 16, 1));
      queue_pulse(make_pulse(0, 128, 25, 1, 16, 30));
      settle();
      if (flush_rule_broken)
        fail("bench stimulus: the burst behind the flush kept the flush rule");
      check_overflow_seen("a long burst behind a flush");
      checkpoint("long burst behind a flush");

      // twelve gates at 50 MHz directly behind bursts of every length wait in the FIFO and lose nothing
      configure(make_config(64, 1, 1));
      for (int k = 0; k < 7; k++) begin
        p = make_pulse(k % 3 == 0, (k < 2) ? 4 : ((k < 4) ? 128 : random.range(5, 127)), 1, 1, 64, 30);
        p.burst_gaps = (k == 5) ? 3 : 0;
        p.pause_after = 11;
        p.pause = 25;
        queue_pulse(p);
        wait_rx_empty();
        check_register(REG_RX_OVERFLOW, "RX_OVERFLOW after twelve gates directly behind a burst");
      end
      checkpoint("twelve gates behind the burst");
    endtask

    // Samples lost to a full FIFO that the bench cannot place exactly: RX_OVERFLOW may rise by up to limit, and the
    // model takes the new value.
    task automatic take_overflow(int limit, string label);
      logic [31:0] value;
      ahb_read(REG_RX_OVERFLOW, value);
      if (int'(value) < model.rx_overflow || int'(value) > model.rx_overflow + limit)
        fail($sformatf("RX_OVERFLOW %0d after %s, expected %0d to %0d", value, label, model.rx_overflow,
                       model.rx_overflow + limit));
      note($sformatf("%0d samples lost after %s", int'(value) - model.rx_overflow, label));
      model.rx_overflow = int'(value);
    endtask

    // RX_OVERFLOW after a broken flush rule: samples were dropped and counted. What else they did is not
    // stated, so both FIFO domains and the core are reset before the bench goes on.
    task automatic check_overflow_seen(string label);
      logic [31:0] value;
      ahb_read(REG_RX_OVERFLOW, value);
      if (value == 32'd0)
        fail($sformatf("RX_OVERFLOW is 0 after %s", label));
      note($sformatf("RX_OVERFLOW %0d after %s", value, label));
      reset_pulse(1'b1, 1'b1, 1'b0, 100.0);
      wait_fifo_ready();
    endtask

    // COUNTER LIMITS
    // Each limit needs about 65,536 core cycles of gate samples, so the receive clock runs at the core's rate
    // wherever the core takes every sample.
    task automatic test_counters();
      longint first_sample;
      longint first_cycle;
      longint estimate;
      longint lowest;
      longint highest;
      logic [31:0] value;
      scene = default_scene();
      ready_mode = READY_HIGH;
      configure(make_config(16, 25, 1));
      queue_dwell(2, 16, 16, 20);
      checkpoint("start");

      // gate samples beyond G count, up to 0xFFFF, and the core takes one a cycle without an overflow
      set_rx_period(core_period);
      queue_pulse(make_pulse(0, 16, 38, 1, 16 + 65540, 20));
      wait_rx_empty();
      set_rx_period(20.0);
      checkpoint("GATE_EXCESS limit");

      // The core takes one gate sample a cycle, so 90000 samples at 400 MHz drop more than 73000. On the way,
      // RX_OVERFLOW lags the samples less the core cycles by at most the FIFO, its crossing and 3 clk_fab edges.
      set_rx_period(2.5);
      first_sample = samples_delivered;
      first_cycle = core_cycle;
      queue_gates(90000, 1);
      while (rx_queue.size() > 4000) begin
        #1500;
        ahb_read(REG_RX_OVERFLOW, value);
        estimate = (samples_delivered - first_sample) - (core_cycle - first_cycle);
        lowest = (estimate - 60 < 65535) ? estimate - 60 : 65535;
        highest = (estimate + 10 < 65535) ? estimate + 10 : 65535;
        if (longint'(value) < lowest || longint'(value) > highest)
          fail($sformatf("RX_OVERFLOW %0d while it climbs, expected %0d to %0d", value, lowest, highest));
      end
      wait_rx_empty();
      set_rx_period(20.0);
      model.rx_overflow = 73000;
      checkpoint("RX_OVERFLOW limit");

      // a full first pulse and an empty dwell start lose 512 finished words at the next dwell start, so 128 rounds
      // and a last dwell start lose 65536
      set_rx_period(core_period);
      configure(make_config(512, 38, 1));
      for (int k = 0; k < 128; k++) begin
        queue_pulse(make_pulse(1, 4, 38, 1, 512, 4));
        queue_pulse(make_pulse(1, 4, 38, 1, 0, 40));
        wait_rx_below(700);
      end
      queue_pulse(make_pulse(1, 4, 38, 1, 0, 40));
      wait_rx_empty();
      set_rx_period(20.0);
      checkpoint("MO_DROP limit");

      // each counter clears with the reset of its own domain only
      reset_pulse(1'b0, 1'b1, 1'b0, 100.0);
      checkpoint("receive reset");
      reset_pulse(1'b1, 1'b0, 1'b0, 100.0);
      checkpoint("core reset");
      queue_dwell(2, 16, 16, 20);
      queue_pulse(make_pulse(1, 16, 25, 1, 16, 20));
      checkpoint("after the limits");
    endtask

    task automatic set_rx_period(realtime period);
      rx_period = period;
      repeat (4)
        @(posedge clk_rx);
    endtask

    // REGISTERS AND CONFIGURATION
    task automatic test_config();
      logic [11:0] rw_address [6] = '{REG_CTRL, REG_GATES, REG_GATE_DELAY, REG_GATE_SPACING, REG_K1, REG_K2};
      logic [11:0] ro_address [9] = '{REG_ID, REG_STATUS, REG_RX_OVERFLOW, REG_MO_DROP, REG_GATE_EXCESS,
                                      REG_PULSE_ERROR, REG_TRACK_X1, REG_TRACK_X2, REG_DWELL};
      logic [11:0] bad_address [12] = '{12'h03C, 12'h040, 12'h044, 12'h080, 12'h100, 12'h7FC, 12'hFFC, 12'h001,
                                        12'h002, 12'h003, 12'h006, 12'h00B};
      logic [31:0] value;
      logic [31:0] data;
      bit error;
      int id [8];
      config_t c;
      int g;
      bit core;
      int writes;
      realtime offset;
      int marker;
      scene = default_scene();
      ready_mode = READY_HIGH;

      // register map
      check_registers();
      foreach (rw_address[k]) begin
        ahb_write(rw_address[k], 32'hFFFF_FFFF);
        check_register(rw_address[k], "all ones");
        value = random.bits32();
        ahb_write(rw_address[k], value);
        check_register(rw_address[k], "random value");
        ahb_write(rw_address[k], 32'd0);
        check_register(rw_address[k], "zero");
      end
      configure(reset_config());
      foreach (ro_address[k])
        ahb_write(ro_address[k], random.bits32());
      foreach (bad_address[k]) begin
        ahb_write(bad_address[k], random.bits32());
        ahb_read(bad_address[k], data);
      end
      for (int size = 0; size < 8; size++) begin
        if (size == 2)
          continue;
        ahb_write(REG_K1, random.bits32(), 3'(size));
        ahb_write(REG_GATES, random.bits32(), 3'(size));
        ahb_read(REG_K2, data, 3'(size));
      end
      check_registers();

      // back-to-back transfers, one with ERROR in the middle, and SEQ transfers
      value = random.bits32();
      id[0] = ahb_issue(1'b1, REG_K1, value);
      id[1] = ahb_issue(1'b0, REG_K1, 0);
      id[2] = ahb_issue(1'b1, REG_K1, ~value, 3'd1);
      id[3] = ahb_issue(1'b0, REG_K1, 0, 3'd2, 2'b11);
      id[4] = ahb_issue(1'b0, REG_ID, 0);
      id[5] = ahb_issue(1'b1, REG_GATE_DELAY, ~value, 3'd2, 2'b11);
      id[6] = ahb_issue(1'b0, REG_GATE_DELAY, 0);
      id[7] = ahb_issue(1'b0, 12'h03C, 0);
      for (int k = 0; k < 8; k++) begin
        ahb_wait(id[k], data, error);
        if ((k == 1 || k == 3) && data !== (value & 32'hFFFF))
          fail($sformatf("back-to-back read of K1 gave 0x%08h", data));
        if (k == 4 && data !== ID_VALUE)
          fail($sformatf("back-to-back read of ID gave 0x%08h", data));
        if (k == 6 && data !== (~value & 32'hFFF))
          fail($sformatf("back-to-back read of GATE_DELAY gave 0x%08h", data));
      end

      // CFG_BUSY while a set is on its way
      id[0] = ahb_issue(1'b1, REG_K2, 32'h1234);
      id[1] = ahb_issue(1'b0, REG_ID, 0);
      id[2] = ahb_issue(1'b0, REG_STATUS, 0);
      ahb_wait(id[0], data, error);
      ahb_wait(id[1], data, error);
      ahb_wait(id[2], data, error);
      if (data[0] !== 1'b1)
        fail($sformatf("STATUS 0x%08h just after a configuration write, CFG_BUSY expected", data));
      configure(reset_config());
      checkpoint("register map");

      // configuration loads only at a dwell start
      configure(make_config(16, 25, 1));
      marker = bursts_closed;
      queue_pulse(make_pulse(1, 24, 25, 1, 20, 30));
      queue_pulse(make_pulse(0, 24, 25, 1, 16, 30));
      wait_bursts(marker + 2);
      wait_gate(4);
      c = make_config(8, 30, 2, 1'b0, 16'h3000, 16'h0900);
      configure(c);
      queue_pulse(make_pulse(0, 24, 25, 1, 20, 30));
      queue_pulse(make_pulse(1, 24, 30, 2, 12, flush_tail(16, 8)));
      queue_pulse(make_pulse(0, 24, 30, 2, 8, 30));
      wait_rx_empty();
      ahb_write(REG_GATES, 32'd15);
      config_settle();
      queue_pulse(make_pulse(1, 24, 30, 2, 16, 30));
      queue_pulse(make_pulse(0, 24, 30, 2, 16, 30));
      queue_pulse(make_pulse(1, 24, 30, 2, 16, 30));
      checkpoint("configuration at the dwell start");

      // a write that comes while a set is on its way reaches the core in one more send, at every distance
      configure(make_config(16, 25, 1));
      for (int gap = 0; gap < 12; gap++) begin
        ahb_write(REG_K1, 32'(random.range(16'h1000, 16'hF000)));
        repeat (gap)
          @(posedge clk_fab);
        ahb_write(REG_K2, 32'(random.range(16'h0400, 16'hC000)));
        config_settle();
        queue_pulse(make_pulse(1, 8, 25, 1, 16, 30));
        queue_pulse(make_pulse(0, 8, 25, 1, 16, 30));
        wait_rx_empty();
        repeat (30)
          @(posedge clk_core);
        check_register(REG_TRACK_X2, $sformatf("TRACK_X2 after writes %0d clk_fab edges apart", gap));
      end
      checkpoint("writes during a send");

      // one-side resets after odd and even write counts, swept over the configuration handshake
      for (int k = 0; k < 16; k++) begin
        core = (k % 2 == 0);
        writes = 1 + (k / 2) % 2;
        offset = 0.3 + 12.7 * real'(k / 2) + 3.1 * real'(k % 2);
        g = 3 + (k % 6);
        if (writes == 2)
          ahb_write(REG_K1, 32'(random.range(16'h2000, 16'hE000)));
        ahb_write(REG_GATES, 32'(g - 1));
        reset_at($realtime + offset, core, 1'b0, !core, 100.0);
        #(offset + 100.0 + 1500.0);
        wait_fifo_ready();
        queue_pulse(make_pulse(1, 8, 25, 1, 10, 40));
        queue_pulse(make_pulse(0, 8, 25, 1, 10, 40));
        settle();
        check_register(REG_GATES, "GATES after the reset");
        check_register(REG_K1, "K1 after the reset");
        check_register(REG_GATE_EXCESS, "GATE_EXCESS after the reset");
        check_register(REG_TRACK_X1, "TRACK_X1 after the reset");
        check_register(REG_TRACK_X2, "TRACK_X2 after the reset");
        check_register(REG_DWELL, "DWELL after the reset");
      end
      checkpoint("handshake sweep");

      // AHB transfers that meet the fabric reset
      ahb_select_idle = 1'b0;
      repeat (2)
        @(posedge clk_fab);
      reset_at($realtime + 5.0, 1'b0, 1'b0, 1'b1, 150.0);
      #40;
      ahb_write(REG_GATES, 32'd77);
      ahb_select_idle = 1'b1;
      check_register(REG_GATES, "GATES after a write during the fabric reset");

      id[0] = ahb_issue(1'b1, REG_K2, 32'h0777);
      while (!(data_valid && data_phase.id == id[0]))
        @(posedge clk_fab);
      #3;
      reset_pulse(1'b0, 1'b0, 1'b1, 100.0);
      ahb_wait(id[0], data, error);
      check_register(REG_K2, "K2 after a write cut by the fabric reset");

      // transfers sampled at the first to fourth edges after the release, with the bus on another slave
      for (int edge_number = 1; edge_number <= 4; edge_number++)
        access_after_fabric_reset(edge_number);
      configure(make_config(16, 25, 1));
      checkpoint("fabric reset transfers");

      // a write during the core reset is served at once and loads at the first dwell start
      reset_at($realtime + 1.0, 1'b1, 1'b0, 1'b0, 1200.0);
      #400;
      ahb_write(REG_GATES, 32'd5);
      ahb_read(REG_STATUS, data);
      if (data !== 32'h3)
        fail($sformatf("STATUS 0x%08h during the core reset after a write, expected 0x3", data));
      #900;
      wait_fifo_ready();
      queue_pulse(make_pulse(1, 8, 25, 1, 9, 40));
      queue_pulse(make_pulse(0, 8, 25, 1, 9, 40));
      settle();
      reset_at($realtime + 10.0, 1'b0, 1'b1, 1'b0, 1000.0);
      #500;
      ahb_read(REG_STATUS, data);
      if (data !== 32'h4)
        fail($sformatf("STATUS 0x%08h during the receive reset, expected 0x4", data));
      check_register(REG_RX_OVERFLOW, "RX_OVERFLOW during the receive reset");
      #600;
      wait_fifo_ready();
      queue_pulse(make_pulse(1, 8, 25, 1, 9, 40));
      checkpoint("write during the core reset");

      // CORR_BYPASS written in a dwell loads at the next dwell start, and the tracker runs on
      configure(make_config(16, 25, 1));
      marker = bursts_closed;
      queue_pulse(make_pulse(1, 24, 25, 1, 16, 30));
      queue_pulse(make_pulse(0, 24, 25, 1, 16, 30));
      wait_bursts(marker + 2);
      wait_gate(4);
      ahb_write(REG_CTRL, 32'h2);
      check_register(REG_CTRL, "CTRL after CORR_BYPASS was set in a dwell");
      queue_pulse(make_pulse(0, 24, 25, 1, 16, 30));
      queue_pulse(make_pulse(1, 24, 25, 1, 16, 30));
      queue_pulse(make_pulse(0, 24, 25, 1, 16, 30));
      wait_rx_empty();
      repeat (30)
        @(posedge clk_core);
      check_register(REG_TRACK_X1, "TRACK_X1 in a dwell with CORR_BYPASS");
      check_register(REG_TRACK_X2, "TRACK_X2 in a dwell with CORR_BYPASS");
      ahb_write(REG_CTRL, 32'h0);
      check_register(REG_CTRL, "CTRL after CORR_BYPASS was cleared in a dwell");
      queue_pulse(make_pulse(0, 24, 25, 1, 16, 30));
      queue_pulse(make_pulse(1, 24, 25, 1, 16, 30));
      queue_pulse(make_pulse(0, 24, 25, 1, 16, 30));
      queue_pulse(make_pulse(1, 24, 25, 1, 16, 30));
      checkpoint("correction bypass at the dwell start");

      // CORR_BYPASS is sent again after a core reset, and the fabric reset clears it
      ahb_write(REG_CTRL, 32'h3);
      config_settle();
      reset_pulse(1'b1, 1'b0, 1'b0, 100.0);
      wait_fifo_ready();
      config_settle();
      queue_dwell(2, 24, 16, 30);
      queue_dwell(2, 24, 16, 30);
      wait_rx_empty();
      reset_pulse(1'b0, 1'b0, 1'b1, 100.0);
      repeat (4)
        @(posedge clk_fab);
      check_register(REG_CTRL, "CTRL after the fabric reset");
      ahb_write(REG_GATES, 32'd15);
      config_settle();
      queue_dwell(2, 24, 16, 30);
      queue_pulse(make_pulse(1, 24, 25, 1, 16, 30));
      checkpoint("correction bypass through the core and fabric resets");

      // a core reset while the fabric reset is held runs the next dwell with the reset set, so without CORR_BYPASS
      ahb_write(REG_CTRL, 32'h2);
      config_settle();
      rst_fab_n = 1'b0;
      model.fab_reset();
      #20;
      reset_pulse(1'b1, 1'b0, 1'b0, 100.0);
      wait_fifo_ready();
      marker = bursts_closed;
      queue_pulse(make_pulse(1, 24, 25, 1, 48, 30));
      queue_pulse(make_pulse(0, 24, 25, 1, 48, 30));
      wait_bursts(marker + 1);
      repeat (60)
        @(posedge clk_core);
      rst_fab_n = 1'b1;
      repeat (8)
        @(posedge clk_fab);
      config_settle();
      queue_pulse(make_pulse(1, 24, 25, 1, 48, 30));
      checkpoint("core reset with CORR_BYPASS while the fabric reset is held");

      // a fabric reset in each phase of a send leaves the core with the set that it last received, so a dwell that
      // starts in the reset runs with CORR_BYPASS as sent, whatever GATE_DELAY it took
      for (int k = 0; k < 16; k++) begin
        ahb_write(REG_CTRL, 32'h2);
        ahb_write(REG_GATES, 32'd47);
        config_settle();
        ahb_write(REG_GATE_DELAY, 32'(40 + k));
        #(3.0 * real'(k));
        rst_fab_n = 1'b0;
        marker = bursts_closed;
        queue_pulse(make_pulse(1, 24, 25, 1, 48, 30));
        wait_bursts(marker + 1);
        repeat (30)
          @(posedge clk_core);
        // The model takes the reset set only now, because the core cannot receive it while the fabric is in reset.
        model.fab_reset();
        rst_fab_n = 1'b1;
        repeat (8)
          @(posedge clk_fab);
      end
      config_settle();
      queue_pulse(make_pulse(1, 24, 25, 1, 48, 30));
      checkpoint("fabric reset in each phase of a send with CORR_BYPASS");
    endtask

    // Puts a transfer on the bus so that it is sampled at the given clk_fab edge after a fabric reset ends.
    // Before the third edge_number it gets ERROR and a write changes nothing; from the third on it is served.
    task automatic access_after_fabric_reset(int edge_number);
      realtime release_time;
      logic [31:0] data;
      bit error;
      int id;
      ahb_select_idle = 1'b0;
      repeat (2)
        @(posedge clk_fab);
      release_time = $realtime + 101.0;
      reset_at($realtime + 1.0, 1'b0, 1'b0, 1'b1, 100.0);
      forever begin
        @(posedge clk_fab);
        if ($realtime + fab_period > release_time)
          break;
      end
      repeat (edge_number - 1)
        @(posedge clk_fab);
      #0.5;
      if (edge_number < 3)
        id = ahb_issue(1'b1, REG_GATES, 32'd55);
      else
        id = ahb_issue(1'b0, REG_K1, 0);
      ahb_wait(id, data, error);
      if (sampled_edge != edge_number)
        fail($sformatf("transfer meant for edge %0d after the fabric reset was sampled at edge %0d", edge_number,
                       sampled_edge));
      if (edge_number >= 3 && data !== 32'h8000)
        fail($sformatf("K1 read at edge %0d after the fabric reset gave 0x%08h", edge_number, data));
      ahb_select_idle = 1'b1;
      check_register(REG_GATES, $sformatf("GATES after a write at edge %0d after the fabric reset", edge_number));
    endtask

    // RESETS IN TRAFFIC
    task automatic wait_bursts(int count);
      int guard;
      guard = 0;
      while (bursts_closed < count && guard < 400000) begin
        @(posedge clk_rx);
        guard++;
      end
      if (bursts_closed < count)
        fail("a queued burst never closed");
    endtask

    task automatic test_resets();
      pulse_t p;
      int marker;
      int gates;
      int samples;
      logic [31:0] data;
      bit error;
      int id;
      realtime t;
      realtime delta [11] = '{0.03, 0.06, 0.2, 0.5, 1.0, 2.0, 3.5, 5.0, 7.0, 9.5, 12.5};
      scene = default_scene();
      ready_mode = READY_HIGH;
      configure(make_config(96, 25, 1));
      queue_dwell(2, 24, 96, 30);
      queue_pulse(make_pulse(1, 24, 25, 1, 96, 30));
      queue_pulse(make_pulse(0, 24, 25, 1, 96, 30));
      checkpoint("after the random start");

      // core reset in a first pulse, its words on the way out
      marker = bursts_closed;
      queue_pulse(make_pulse(1, 24, 25, 1, 96, 30));
      wait_bursts(marker + 1);
      wait_gate(40);
      #(random.range(0, 13000) / 1000.0);
      reset_pulse(1'b1, 1'b0, 1'b0, 100.0);
      ahb_read(REG_ID, data);
      if (data !== ID_VALUE)
        fail("ID read right after the core reset");
      wait_fifo_ready();
      queue_pulse(make_pulse(0, 24, 25, 1, 30, 30));
      queue_dwell(2, 24, 96, 30);
      queue_pulse(make_pulse(1, 24, 25, 1, 96, 30));
      checkpoint("core reset in a first pulse");

      // receive reset in a later pulse, at a gate the bench cannot know exactly
      marker = bursts_closed;
      queue_pulse(make_pulse(0, 24, 25, 1, 96, 30));
      wait_bursts(marker + 1);
      wait_gate(50);
      reset_pulse(1'b0, 1'b1, 1'b0, 100.0);
      ahb_read(REG_ID, data);
      if (data !== ID_VALUE)
        fail("ID read right after the receive reset");
      wait_fifo_ready();
      queue_pulse(make_pulse(0, 24, 25, 1, 30, 30));
      queue_pulse(make_pulse(1, 24, 25, 1, 96, 30));
      queue_pulse(make_pulse(0, 24, 25, 1, 96, 30));
      checkpoint("receive reset in a later pulse");

      // receive reset in a first pulse, with words waiting in the output FIFO
      ready_mode = READY_MANUAL;
      ready_manual = 1'b1;
      p = make_pulse(1, 24, 25, 1, 96, 30);
      p.pause_after = 69;
      p.pause = 160;
      marker = bursts_closed;
      stall_after_gate = 65;
      stall_length = 1000000;
      queue_pulse(p);
      wait_bursts(marker + 1);
      wait_gate(69);
      // ends more than a core period after gate 69 has left the cut window, whatever the clk_core period
      repeat (int'($ceil(cut_window / core_period)) + 2)
        @(posedge clk_core);
      reset_pulse(1'b0, 1'b1, 1'b0, 100.0);
      // The output driver raises mo_ready 1 ns after the next clk_core edge. The reset can end on an edge, where a
      // change made here would race the edge that samples it.
      stall_left = 0;
      ready_mode = READY_HIGH;
      wait_fifo_ready();
      queue_pulse(make_pulse(1, 24, 25, 1, 96, 30));
      queue_pulse(make_pulse(1, 24, 25, 1, 96, 30));
      checkpoint("receive reset in a first pulse");

      // core reset while the fabric reset is held: the core runs its next dwell with the reset set, not the last set sent
      configure(make_config(24, 30, 2, 1'b1, 16'h6000, 16'h0C00));
      queue_dwell(1, 24, 24, 30);
      checkpoint("a set that differs from the reset set");
      rst_fab_n = 1'b0;
      model.fab_reset();
      #20;
      reset_pulse(1'b1, 1'b0, 1'b0, 100.0);
      wait_fifo_ready();
      marker = bursts_closed;
      queue_pulse(make_pulse(1, 24, 25, 1, 48, 30));
      queue_pulse(make_pulse(0, 24, 25, 1, 48, 30));
      wait_bursts(marker + 1);
      repeat (60)
        @(posedge clk_core);
      rst_fab_n = 1'b1;
      repeat (8)
        @(posedge clk_fab);
      config_settle();
      queue_pulse(make_pulse(1, 24, 25, 1, 48, 30));
      checkpoint("core reset while the fabric reset is held");

      // core reset in each cycle of the status handshake: the status registers keep a set from before the reset
      for (int k = 0; k < 32; k++) begin
        queue_pulse(make_pulse(1, 16, 25, 1, 8, 20));
        wait_rx_empty();
        repeat (60)
          @(posedge clk_core);
        check_status_through_core_reset(next_edge_after(core_next_edge, core_period, $realtime + 1.0) +
                                        core_period * real'(k) / 2.0 + 0.05);
      end
      queue_pulse(make_pulse(1, 16, 25, 1, 8, 20));
      checkpoint("core reset in each cycle of the status handshake");

      // fabric reset in mid-traffic; the core goes on and loads the reset set at the next dwell start
      configure(make_config(96, 30, 1, 1'b0, 16'h5000, 16'h1000));
      marker = bursts_closed;
      queue_dwell(2, 24, 96, 30);
      wait_bursts(marker + 2);
      wait_gate(20);
      void'(ahb_issue(1'b0, REG_ID, 0));
      void'(ahb_issue(1'b0, REG_GATES, 0));
      void'(ahb_issue(1'b0, REG_K1, 0));
      repeat (2)
        @(posedge clk_fab);
      #5;
      reset_pulse(1'b0, 1'b0, 1'b1, 100.0);
      repeat (20)
        @(posedge clk_fab);
      done_error.delete();
      done_data.delete();
      config_settle();
      queue_pulse(make_pulse(1, 24, 25, 1, 100, 40));
      wait_rx_empty();
      configure(make_config(96, 25, 1));
      queue_pulse(make_pulse(1, 24, 25, 1, 96, flush_tail(512, 96)));
      checkpoint("fabric reset in mid-traffic");

      // all resets together, and the first access on every port after them
      marker = bursts_closed;
      queue_pulse(make_pulse(1, 24, 25, 1, 96, 30));
      wait_bursts(marker + 1);
      wait_gate(30);
      rx_pause = 1'b1;
      @(posedge clk_rx);
      #2;
      rx_queue.delete();
      queue_pulse(make_pulse(1, 24, 25, 1, 96, 30));
      ahb_select_idle = 1'b0;
      repeat (2)
        @(posedge clk_fab);
      reset_pulse(1'b1, 1'b1, 1'b1, 100.0);
      rx_pause = 1'b0;
      @(posedge clk_fab);
      #2;
      id = ahb_issue(1'b0, REG_ID, 0);
      ahb_wait(id, data, error);
      if (data !== ID_VALUE || error || sampled_edge != 3)
        fail("the AHB access at the third edge after all resets was not served");
      ahb_select_idle = 1'b1;
      marker = bursts_closed;
      wait_bursts(marker + 1);
      if (!last_burst_dwell || last_burst_close > rx_blackout_end + 60.0 * rx_period)
        fail("the first receive sample after the resets was not taken");
      configure(make_config(96, 25, 1));
      queue_pulse(make_pulse(1, 24, 25, 1, 96, 30));
      queue_pulse(make_pulse(1, 24, 25, 1, 96, 30));
      checkpoint("all resets together");

      // receive reset just before a core clock edge in mid-pulse
      foreach (delta[k]) begin
        marker = bursts_closed;
        queue_pulse(make_pulse(1, 16, 25, 1, 48, 20));
        queue_pulse(make_pulse(0, 16, 25, 1, 48, 20));
        wait_bursts(marker + 2);
        wait_gate(10 + k);
        t = next_edge_after(core_next_edge, core_period, $realtime + delta[k] + 1.0) - delta[k];
        wait_until(t);
        reset_pulse(1'b0, 1'b1, 1'b0, 100.0);
        wait_fifo_ready();
        settle();
        check_register(REG_GATE_EXCESS, $sformatf("GATE_EXCESS after a receive reset %0.2f ns before a core edge",
                                                  delta[k]));
      end
      queue_pulse(make_pulse(1, 16, 25, 1, 48, 20));
      checkpoint("receive reset before a core edge");

      // core reset in mid-pulse, swept over a core clock cycle
      for (int k = 0; k < 8; k++) begin
        marker = bursts_closed;
        queue_pulse(make_pulse(1, 16, 25, 1, 48, 20));
        queue_pulse(make_pulse(0, 16, 25, 1, 48, 20));
        wait_bursts(marker + 1 + k % 2);
        wait_gate(12 + k);
        t = next_edge_after(core_next_edge, core_period, $realtime + 1.0) + core_period * real'(k) / 8.0 + 0.05;
        wait_until(t);
        reset_pulse(1'b1, 1'b0, 1'b0, 100.0);
        wait_fifo_ready();
        settle();
        check_register(REG_GATE_EXCESS, "GATE_EXCESS after a core reset in mid-pulse");
      end
      queue_pulse(make_pulse(1, 16, 25, 1, 48, 20));
      queue_pulse(make_pulse(1, 16, 25, 1, 48, 20));
      checkpoint("core reset in mid-pulse");

      // resets of one side at many FIFO pointer phases, in gaps and in pulses
      for (int k = 0; k < 16; k++) begin
        samples = 4 + (k * 5) % 13;
        gates = 20 + (k * 7) % 29;
        marker = bursts_closed;
        queue_pulse(make_pulse(1, samples, 25, 1, gates, 20));
        queue_pulse(make_pulse(0, samples + 1, 25, 1, gates, 20));
        if (k % 4 < 2) begin
          wait_rx_empty();
          #(random.range(0, 20000) / 1000.0);
        end else begin
          wait_bursts(marker + 2);
          wait_gate(gates / 2);
          t = next_edge_after(rx_next_edge, rx_period, $realtime + 1.5) + 2.5 * real'(k % 8) - 1.0;
          wait_until(t);
        end
        reset_pulse(k % 2 == 1, k % 2 == 0, 1'b0, 100.0);
        wait_fifo_ready();
      end
      queue_pulse(make_pulse(1, 16, 25, 1, 48, 20));
      queue_pulse(make_pulse(1, 16, 25, 1, 48, 20));
      checkpoint("pointer phases");

      // receive reset over the whole first pulse of a dwell: its pulses are ignored, nothing merges
      queue_dwell(2, 24, 96, 30);
      wait_rx_empty();
      reset_at($realtime + 10.0, 1'b0, 1'b1, 1'b0, 3600.0);
      #20;
      queue_pulse(make_pulse(1, 24, 25, 1, 96, 10));
      #3700;
      wait_fifo_ready();
      queue_pulse(make_pulse(0, 24, 25, 1, 96, 30));
      queue_pulse(make_pulse(1, 24, 25, 1, 96, 30));
      queue_pulse(make_pulse(1, 24, 25, 1, 96, 30));
      checkpoint("receive reset over a first pulse");

      // a flush runs to its end through a receive reset
      configure(make_config(512, 25, 1));
      queue_dwell(1, 24, 512, 30);
      wait_rx_empty();
      configure(make_config(64, 25, 1));
      marker = words_received;
      queue_pulse(make_pulse(1, 24, 25, 1, 64, flush_tail(512, 64)));
      wait_bursts(bursts_closed + 1);
      wait_gate(62);
      repeat (150)
        @(posedge clk_core);
      if (words_received - marker > 300)
        fail("the flush was over before the receive reset could meet it");
      reset_pulse(1'b0, 1'b1, 1'b0, 100.0);
      wait_fifo_ready();
      queue_pulse(make_pulse(1, 24, 25, 1, 64, 30));
      queue_pulse(make_pulse(1, 24, 25, 1, 64, 30));
      checkpoint("flush through a receive reset");

      // the first receive sample after each reset, at the third clk_rx edge after the release
      for (int k = 0; k < 6; k++)
        first_sample_after(k % 3 == 1 || k % 3 == 2, k % 3 == 0 || k % 3 == 2);
      checkpoint("first receive sample after each reset");
    endtask

    // Releases the chosen resets where the third clk_core edge comes before the second clk_rx edge, so the
    // third clk_rx edge is the first at which the interface promises to take a sample, and starts a dwell there.
    task automatic first_sample_after(bit core, bit rx);
      realtime release_time;
      realtime rx_first;
      realtime core_first;
      int marker;
      settle();
      configure(reset_config());
      release_time = rx_next_edge + 200.0;
      forever begin
        rx_first = next_edge_after(rx_next_edge, rx_period, release_time);
        core_first = next_edge_after(core_next_edge, core_period, release_time);
        if (rx_first - release_time > 12.0 && core_first + 2.0 * core_period < rx_first + rx_period - 1.0 &&
            core_first - release_time > 0.5)
          break;
        release_time = release_time + 0.7;
      end
      rx_pause = 1'b1;
      queue_pulse(make_pulse(1, 24, 25, 1, 48, 30));
      marker = bursts_closed;
      wait_until(release_time - 100.0);
      reset_pulse(core, rx, 1'b0, 100.0);
      rx_pause = 1'b0;
      if (rx_blackout_end > rx_first + 2.0 * rx_period + 0.01)
        fail("the bench did not place the first sample on the third clk_rx edge");
      wait_bursts(marker + 1);
      if (!last_burst_dwell)
        fail("the dwell start after the reset was not seen by the bench");
      queue_pulse(make_pulse(1, 24, 25, 1, 48, 30));
      settle();
      check_register(REG_DWELL, $sformatf("DWELL after a dwell start on the first edge after reset %b%b", core, rx));
      check_register(REG_GATE_EXCESS, "GATE_EXCESS after the first sample");
      check_register(REG_PULSE_ERROR, "PULSE_ERROR after the first sample");
    endtask

    // REVIEW CASES
    task automatic test_review();
      config_t c;
      pulse_t p;
      scene = default_scene();
      scene.target = TARGET_COHERENT;
      ready_mode = READY_HIGH;

      // new start phases on every pulse, drifting frequency difference, rho_hv of a coherent target
      configure(make_config(512, 25, 1));
      keep_received = 1'b1;
      for (int k = 0; k < 8; k++) begin
        queue_pulse(make_pulse(k == 0, 32, 25, 1, 512, 20));
        wait_rx_below(300);
      end
      c = make_config(128, 40, 3);
      configure(c);
      queue_pulse(make_pulse(1, 32, 40, 3, 128, flush_tail(512, 128)));
      settle(20);
      check_rho("tracking dwell", RHO_BOUND);

      // gate delay and spacing set: the correction follows them
      keep_received = 1'b1;
      for (int k = 1; k < 6; k++) begin
        queue_pulse(make_pulse(0, 32, 40, 3, 128, 20));
        wait_rx_below(200);
      end
      configure(make_config(64, 25, 1));
      queue_pulse(make_pulse(1, 32, 25, 1, 64, flush_tail(128, 64)));
      settle(20);
      check_rho("delay 40, spacing 3", RHO_BOUND);
      checkpoint("tracking");

      // a dwell of weak weather after one of strong clutter: no lag-1 pair across the boundary
      scene.target_amplitude = 2000.0;
      for (int k = 1; k < 4; k++)
        queue_pulse(make_pulse(0, 32, 25, 1, 64, 20));
      settle(20);
      scene.target = TARGET_WEAK;
      for (int k = 0; k < 4; k++)
        queue_pulse(make_pulse(k == 0, 32, 25, 1, 64, 20));
      settle(20);
      keep_received = 1'b1;
      scene.target = TARGET_MIXED;
      queue_pulse(make_pulse(1, 32, 25, 1, 64, 20));
      settle(20);
      foreach (received_gate[k])
        if (received_data[k][4] > 1000 || received_data[k][4] < -1000 || received_data[k][5] > 1000 ||
            received_data[k][5] < -1000)
          fail($sformatf("lag-1 sum of weak gate %0d is %0d %0d", received_gate[k], received_data[k][4],
                         received_data[k][5]));
      received_gate.delete();
      received_data.delete();
      keep_received = 1'b0;
      checkpoint("dwell boundary");

      // a first pulse cut short by the next burst; gate count lowered and raised
      queue_pulse(make_pulse(1, 32, 25, 1, 30, 1));
      queue_pulse(make_pulse(0, 32, 25, 1, 64, 20));
      wait_rx_empty();
      configure(make_config(32, 25, 1));
      queue_pulse(make_pulse(1, 32, 25, 1, 32, flush_tail(64, 32)));
      queue_pulse(make_pulse(0, 32, 25, 1, 32, 20));
      wait_rx_empty();
      configure(make_config(64, 25, 1));
      queue_pulse(make_pulse(1, 32, 25, 1, 64, 20));
      queue_pulse(make_pulse(0, 32, 25, 1, 64, 20));
      queue_pulse(make_pulse(1, 32, 25, 1, 64, 20));
      checkpoint("cut first pulse and gate count changes");

      // full-scale samples at 45 degrees on both channels
      scene.fixed_phase = 1'b1;
      scene.alpha_h = 0.0;
      scene.alpha_dv = 0.0;
      scene.drift = 0.0;
      scene.target = TARGET_FULL_SCALE;
      for (int k = 0; k < 6; k++) begin
        scene.burst_phase = 0.125 + 0.25 * real'(k % 4) + ((k >= 4) ? 0.0004 * real'(k - 3) : 0.0);
        queue_pulse(make_pulse(k == 0, 32, 25, 1, 64, 20));
      end
      scene = default_scene();
      queue_pulse(make_pulse(1, 32, 25, 1, 64, 20));
      checkpoint("full scale at 45 degrees");

      // a short pulse followed by a full one: the lag-1 term is zero above the short pulse's reach
      queue_pulse(make_pulse(1, 32, 25, 1, 64, 20));
      queue_pulse(make_pulse(0, 32, 25, 1, 20, 1));
      queue_pulse(make_pulse(0, 32, 25, 1, 64, 20));
      queue_pulse(make_pulse(1, 32, 25, 1, 64, 20));
      checkpoint("short pulse then a full one");
    endtask

    // LONG BURSTS
    // Returns at the clk_rx edge that takes sample count of the open burst.
    task automatic wait_burst_samples(int count);
      int guard;
      guard = 0;
      while (!(burst_open && burst_buffer.size() >= count) && guard < 200000) begin
        @(posedge clk_rx);
        guard++;
      end
      if (guard >= 200000)
        fail($sformatf("sample %0d of the burst never arrived", count));
    endtask

    // A burst of length samples whose first direct gates follow on the clk_rx edge that tags its last sample, and
    // whose other gates come from 0.5 us after it on.
    function automatic pulse_t direct_gate_pulse(bit dwell, int length, int direct, int gates);
      pulse_t p;
      p = make_pulse(dwell, length, 1, 1, gates, 30);
      p.pause_after = direct - 1;
      p.pause = 25 - direct;
      return p;
    endfunction

    // A sample lost here breaks the model's sums, so the count is taken in to judge each pulse alone.
    task automatic check_no_overflow(string label);
      logic [31:0] value;
      ahb_read(REG_RX_OVERFLOW, value);
      if (int'(value) != model.rx_overflow) begin
        fail($sformatf("RX_OVERFLOW %0d after %s, expected %0d", value, label, model.rx_overflow));
        model.rx_overflow = int'(value);
      end
    endtask

    task automatic test_long_bursts();
      int length [12] = '{140, 129, 133, 145, 200, 255, 256, 257, 384, 140, 128, 131};
      int direct [12] = '{8, 12, 12, 12, 12, 10, 12, 12, 12, 8, 12, 12};
      int cut_length [2] = '{140, 400};
      int cut_at [2] = '{132, 300};
      int k_old [2] = '{16'hC000, 16'h2000};
      int k_new [2];
      pulse_t p;
      int marker;
      int guard;
      int latency;
      int burst_length;
      realtime span;
      scene = default_scene();
      ready_mode = READY_HIGH;

      // gates directly behind bursts of more than 128 samples wait in the FIFO and lose nothing
      configure(make_config(16, 1, 1));
      queue_pulse(make_pulse(1, 24, 25, 1, 16, 30));
      queue_pulse(make_pulse(0, 24, 25, 1, 16, 30));
      wait_rx_empty();
      foreach (length[k]) begin
        marker = gate0_words;
        p = direct_gate_pulse(k % 2 == 0, length[k], direct[k], 16);
        p.burst_gaps = (k == 9) ? 4 : 0;
        p.burst_trail = (k >= 10) ? 2 : 0;
        queue_pulse(p);
        wait_rx_empty();
        check_no_overflow($sformatf("a burst of %0d samples and %0d direct gates", length[k], direct[k]));
        if (k % 2 == 0) begin
          guard = 0;
          while (gate0_words == marker && guard < 2000) begin
            @(posedge clk_core);
            guard++;
          end
          if (gate0_words == marker) begin
            fail($sformatf("no word for gate 0 in a first pulse with a burst of %0d samples", length[k]));
          end else begin
            // The span starts at the clk_rx edge before the tag, so rx_burst held high after the last sample
            // does not count against the design.
            span = gate0_valid_edge - (last_burst_close + rx_period);
            latency = int'($ceil(span / core_period)) - 3 - 3;
            note($sformatf("burst-to-gate latency %0d cycles after a burst of %0d samples", latency, length[k]));
            if (latency > 36)
              fail($sformatf("burst-to-gate latency %0d cycles after a burst of %0d samples", latency, length[k]));
          end
        end
      end
      queue_pulse(make_pulse(1, 24, 25, 1, 16, 30));
      checkpoint("direct gates behind long bursts");

      // a receive reset after sample 128 of a long dwell-start burst drops the pulse, uncounted in PULSE_ERROR
      reset_pulse(1'b1, 1'b1, 1'b0, 100.0);
      wait_fifo_ready();
      configure(make_config(16, 25, 1));
      foreach (cut_length[k]) begin
        queue_dwell(2, 24, 16, 30);
        wait_rx_empty();
        queue_pulse(make_pulse(1, cut_length[k], 25, 1, 16, 30));
        wait_burst_samples(cut_at[k]);
        #2;
        reset_pulse(1'b0, 1'b1, 1'b0, 100.0);
        rx_pause = 1'b1;
        rx_queue.delete();
        wait_fifo_ready();
        rx_pause = 1'b0;
        queue_pulse(make_pulse(1, 24, 25, 1, 16, 30));
        queue_pulse(make_pulse(1, 24, 25, 1, 16, 30));
        checkpoint($sformatf("receive reset after sample %0d of a dwell-start burst of %0d", cut_at[k],
                             cut_length[k]));
      end

      // K1 written in a long dwell-start burst, after its 128th sample, loads at its last sample
      reset_pulse(1'b1, 1'b1, 1'b0, 100.0);
      wait_fifo_ready();
      foreach (k_old[k]) begin
        k_new[k] = (k == 0) ? random.range(16'h1000, 16'h3000) : random.range(16'hD000, 16'hF000);
        configure(make_config(16, 25, 1, 1'b0, k_old[k], 16'h199A));
        queue_dwell(2, 24, 16, 30);
        wait_rx_empty();
        burst_length = random.range(300, 700);
        // A step in the frequency difference gives the tracker an innovation, so that the gain shows in its state.
        scene.alpha_dv = scene.alpha_dv + 1.0e-4;
        queue_pulse(make_pulse(1, burst_length, 25, 1, 16, 30));
        queue_pulse(make_pulse(0, 24, 25, 1, 16, 30));
        wait_burst_samples(200);
        ahb_write(REG_K1, 32'(k_new[k]));
        if (burst_buffer.size() > burst_length - 100)
          fail("bench stimulus: the K1 write ended less than 2 us before the last burst sample");
        note($sformatf("K1 0x%04h written at sample %0d of %0d", k_new[k], burst_buffer.size(), burst_length));
        wait_rx_empty();
        queue_pulse(make_pulse(1, 24, 25, 1, 16, 30));
        checkpoint($sformatf("K1 written in a dwell-start burst of %0d samples", burst_length));
      end
    endtask

    // STATUS THROUGH A CORE RESET
    // STATUS is read in every clk_fab cycle around a core reset, which starts at a new phase of clk_fab each time.
    task automatic test_core_reset_status();
      localparam int READS = 48;
      int id [READS];
      logic [31:0] value [READS];
      logic [31:0] data;
      bit error;
      int reset_reads;
      scene = default_scene();
      ready_mode = READY_HIGH;
      configure(make_config(16, 25, 1));
      queue_dwell(2, 24, 16, 30);
      checkpoint("traffic before the core resets");

      for (int k = 0; k < 8; k++) begin
        ahb_read(REG_STATUS, data);
        if (data !== 32'h0)
          fail($sformatf("STATUS 0x%08h with the configuration settled", data));
        foreach (id[n])
          id[n] = ahb_issue(1'b0, REG_STATUS, 0);
        reset_at($realtime + 5.0 * fab_period + fab_period * real'(k) / 8.0, 1'b1, 1'b0, 1'b0, 200.0);
        foreach (id[n])
          ahb_wait(id[n], value[n], error);
        reset_reads = 0;
        foreach (value[n]) begin
          if (value[n][1] === 1'b1)
            reset_reads++;
          if (value[n][1] === 1'b1 && value[n][0] !== 1'b1)
            fail($sformatf("STATUS read %0d of a core reset at phase %0d/8 gave 0x%08h, CORE_RESET without CFG_BUSY",
                           n, k, value[n]));
        end
        if (reset_reads < 10)
          fail($sformatf("only %0d STATUS reads showed the core reset at phase %0d/8", reset_reads, k));
        wait_fifo_ready();
        settle();
      end
      queue_dwell(2, 24, 16, 30);
      queue_pulse(make_pulse(1, 24, 25, 1, 16, 30));
      checkpoint("STATUS through core resets");
    endtask

    // TEST MODE
    // Every flop runs on scan_clk and the resets bypass their synchronizers. The bench drives all its clocks from
    // the one waveform on scan_clk, so its own timing holds for the single clock.
    task automatic test_scan();
      scene = default_scene();
      ready_mode = READY_SAFE_STALLS;
      configure(make_config(32, 25, 1, 1'b0, 16'h7000, 16'h1800));
      queue_dwell(3, 24, 32, 30);
      queue_dwell(2, 24, 32, 30);
      queue_pulse(make_pulse(1, 24, 25, 1, 40, 30));
      checkpoint("test mode traffic");
      reset_pulse(1'b0, 1'b1, 1'b0, 200.0);
      wait_fifo_ready();
      queue_dwell(2, 24, 32, 30);
      checkpoint("receive reset in test mode");
      reset_pulse(1'b1, 1'b0, 1'b0, 200.0);
      wait_fifo_ready();
      configure(make_config(32, 25, 1));
      queue_dwell(2, 24, 32, 30);
      queue_pulse(make_pulse(1, 24, 25, 1, 32, 30));
      checkpoint("core reset in test mode");
      reset_pulse(1'b0, 1'b0, 1'b1, 200.0);
      repeat (8)
        @(posedge clk_fab);
      checkpoint("fabric reset in test mode");
    endtask

    // RANDOM START
    task automatic random_start();
      rx_entry_t e;
      ahb_random_mode = 1'b1;
      ready_mode = READY_SAFE_STALLS;
      for (int k = 0; k < 60; k++) begin
        e = idle_entry();
        e.valid = random.chance(60);
        e.burst = random.chance(30);
        e.dwell = random.chance(30);
        e.sample.hi = random.range(-8192, 8191);
        e.sample.hq = random.range(-8192, 8191);
        e.sample.vi = random.range(-8192, 8191);
        e.sample.vq = random.range(-8192, 8191);
        rx_queue.push_back(e);
      end
      #(800.0 + random.range(0, 40000) / 1000.0);
      rx_pause = 1'b1;
      rx_queue.delete();
      ahb_random_mode = 1'b0;
      model_active = 1'b1;
      rst_core_n = 1'b0;
      rst_rx_n = 1'b0;
      rst_fab_n = 1'b0;
      #1;
      checking = 1'b1;
      ready_mode = READY_HIGH;
      #99;
      start_sram_count();
      rst_core_n = 1'b1;
      rst_rx_n = 1'b1;
      rst_fab_n = 1'b1;
      rx_blackout_start = 0.0;
      rx_blackout_end = receive_ready_edge();
      rx_pause = 1'b0;
      repeat (8)
        @(posedge clk_fab);
    endtask

  endclass

  procedures run;

  // MAIN
  initial begin : watchdog
    wait (clocks_run);
    #(watchdog_ns);
    $display("ERROR watchdog: run %s had not finished by %0.0f ns", test_name, watchdog_ns);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    real period;
    int hash;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    hash = 0;
    for (int k = 0; k < test_name.len(); k++)
      hash = hash * 31 + int'(test_name[k]);
    random = new(longint'(seed) * 64'd1000003 + longint'(hash));
    model = new(PHASOR_WIDTH);
    run = new();
    scene = run.default_scene();
    if (test_name == "throughput")
      rx_period = core_period;
    if (test_name == "scan") begin
      test_mode = 1'b1;
      core_period = scan_period;
      rx_period = scan_period;
      fab_period = scan_period;
      scan_follows_core = 1'b1;
    end
    note($sformatf("run %s, seed %0d", test_name, seed));
    run.start_clocks();
    if (test_name == "resets")
      run.random_start();
    else
      run.power_on_reset();
    case (test_name)
      "workload": run.test_workload();
      "throughput": run.test_throughput();
      "latency": run.test_latency();
      "inputs": run.test_inputs();
      "config": run.test_config();
      "counters": run.test_counters();
      "scan": run.test_scan();
      "resets": run.test_resets();
      "review": run.test_review();
      "long_bursts": run.test_long_bursts();
      "core_reset_status": run.test_core_reset_status();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (cordic_overflows != 0)
      fail($sformatf("%0d CORDIC values left 28 bits", cordic_overflows));
    if (rotator_overflows != 0)
      fail($sformatf("%0d rotated samples left 12 bits", rotator_overflows));
    if (model.model_errors != 0)
      fail($sformatf("%0d reference model errors", model.model_errors));
    run.settle();
    check_sram_writes("end of run");
    note($sformatf("%0d moment words checked, %0d errors", words_received, errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
