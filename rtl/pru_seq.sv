// Pulse and dwell sequencer between the receive FIFO and the datapath.
module pru_seq
  import pru_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_core_n,
  input  logic                 scan_en,
  input  logic                 rd_valid,
  input  logic [58:0]          rd_data,
  input  logic                 fifo_clear,
  output logic                 rd_en,
  input  logic [CFG_WIDTH-1:0] cfg_pending,
  input  logic                 corr_bypass_pending,
  output logic                 smp_valid,
  output logic [55:0]          smp_data,
  output logic                 smp_first,
  output logic                 smp_last,
  output logic                 smp_ok,
  input  logic                 corr_valid,
  output logic                 acquire,
  output logic                 corr_bypass,
  output logic [15:0]          k1,
  output logic [15:0]          k2,
  output logic [11:0]          gate_delay,
  output logic [7:0]           gate_spacing,
  output logic                 gate_valid,
  output logic                 gate_first,
  output logic [55:0]          gate_data,
  output logic [TAG_WIDTH-1:0] gate_tag,
  output logic                 prev_rd_en,
  output logic [8:0]           prev_rd_gate,
  output logic                 lost_valid,
  output logic [9:0]           lost_count,
  output logic [15:0]          gate_excess,
  output logic [15:0]          pulse_error,
  output logic [15:0]          dwell_count,
  output logic [7:0]           dwell_pulses
);

  localparam int PREV_STAGES = GATE_PIPE_DEPTH - 2;  // gate flops at edge -7, previous-H address flops at edge -2
  localparam int MAX_BURST = 128;
  localparam int MIN_BURST = 4;
  localparam int MAX_PULSES = 128;

  typedef enum logic [2:0] {
    GAP,    // no valid pulse: gate samples are dropped
    PASS,   // burst samples go to the burst analyzer
    TAIL,   // samples beyond 128 of a burst are discarded until its tagged last sample
    SKIP,   // the burst of an ignored or dropped pulse is discarded
    GATES,  // gate samples of a valid pulse
    FLUSH   // finished gates above the gate count are read out
  } state_t;

  state_t state_q;
  state_t state_next;

  logic        hunting_q;                // pulses are ignored until a dwell start
  logic        corr_pending_q;           // burst sent, correction not yet final
  logic        dwell_flag_q;             // the burst being passed carries rx_dwell
  logic [6:0]  sample_index_q;
  logic [9:0]  gate_count_q;             // next gate index, also the flush index
  logic [9:0]  frontier_q;               // F
  logic [9:0]  finished_q;               // Fin
  logic [9:0]  reach_q;                  // R
  logic [7:0]  pulse_count_q;
  logic [9:0]  active_gates_q;           // G
  logic        acquire_q;
  logic [15:0] k1_q;
  logic [15:0] k2_q;
  logic [11:0] gate_delay_q;
  logic [7:0]  gate_spacing_q;
  logic        corr_bypass_q;

  // ENTRY DECODE
  logic entry_last;
  logic entry_dwell;
  logic entry_burst;
  logic take;

  assign entry_last = rd_data[58];
  assign entry_dwell = rd_data[57];
  assign entry_burst = rd_data[56];

  // The correction of the pulse must be final before its gates are taken, and a new burst waits for it too, so the
  // burst analyzer and tracker only ever hold one pulse.
  assign rd_en = rd_valid && !fifo_clear && state_q != FLUSH && (!corr_pending_q || corr_valid);
  assign take = rd_en;

  // BURST
  logic       burst_start;
  logic       accept_burst;
  logic       limit_drop;
  logic       pass_sample;
  logic [6:0] current_index;
  logic       current_dwell;
  logic       sample_ok;
  logic       tail_end;
  logic       burst_full;
  logic       burst_end;
  logic       valid_burst_end;
  logic       short_burst;
  logic       long_burst;
  logic       dwell_start;

  assign burst_start = take && entry_burst && (state_q == GAP || state_q == GATES);
  assign accept_burst = hunting_q ? entry_dwell : (entry_dwell || pulse_count_q < 8'(MAX_PULSES));
  assign limit_drop = burst_start && !hunting_q && !entry_dwell && pulse_count_q >= 8'(MAX_PULSES);
  assign pass_sample = (burst_start && accept_burst) || (take && entry_burst && state_q == PASS);

  assign current_index = burst_start ? 7'd0 : sample_index_q;
  assign current_dwell = burst_start ? entry_dwell : dwell_flag_q;
  assign sample_ok = current_index >= 7'(MIN_BURST - 1);

  // A burst ends at its tagged last sample, whatever its length. Its first 128 samples go to the burst analyzer; an
  // untagged 128th sample moves to TAIL, which reads and discards the rest as they arrive, so the dwell start, the
  // configuration load and the tracker's wait all come at the tagged sample. PULSE_ERROR counts a long burst there
  // too, so that a burst cut by a receive reset is not counted.
  assign tail_end = take && state_q == TAIL && entry_burst && entry_last;
  assign burst_full = pass_sample && !entry_last && current_index == 7'(MAX_BURST - 1);
  assign burst_end = (pass_sample && entry_last) || tail_end;
  assign valid_burst_end = burst_end && (sample_ok || tail_end);
  assign short_burst = burst_end && !(sample_ok || tail_end);
  assign long_burst = tail_end;
  assign dwell_start = valid_burst_end && current_dwell;

  // GATES
  logic gate_entry;
  logic in_pulse;
  logic gate_in_range;
  logic take_gate;
  logic excess_gate;
  logic first_path;
  logic send_path;
  logic lag_valid;
  logic last_gate;
  logic flush_start;
  logic flush_issue;
  logic flush_end;
  logic [9:0] gate_count_plus;

  assign gate_entry = take && !entry_burst;
  assign in_pulse = state_q == GATES;
  assign gate_in_range = gate_count_q < active_gates_q;
  assign take_gate = gate_entry && in_pulse && gate_in_range;
  assign excess_gate = gate_entry && !(in_pulse && gate_in_range);

  assign gate_count_plus = gate_count_q + 10'd1;
  assign first_path = gate_count_q >= frontier_q;
  assign send_path = first_path && gate_count_q < finished_q;
  assign lag_valid = gate_count_q < reach_q;
  assign last_gate = gate_count_plus == active_gates_q;

  assign flush_start = take_gate && last_gate && finished_q > active_gates_q;
  assign flush_issue = state_q == FLUSH;
  assign flush_end = flush_issue && gate_count_plus == finished_q;

  // STATE
  always_comb begin
    state_next = state_q;
    if (flush_issue) begin
      if (flush_end) begin
        state_next = GAP;
      end
    end else if (fifo_clear) begin
      state_next = GAP;
    end else if (burst_start && !accept_burst) begin
      state_next = entry_last ? GAP : SKIP;
    end else if (pass_sample) begin
      if (burst_full) begin
        state_next = TAIL;
      end else if (!burst_end) begin
        state_next = PASS;
      end else if (!sample_ok) begin
        state_next = GAP;
      end else begin
        state_next = GATES;
      end
    end else if (tail_end) begin
      state_next = GATES;
    end else if (flush_start) begin
      state_next = FLUSH;
    end else if (take) begin
      case (state_q)
        // A gate sample before the tagged one means that the tag was lost: the pulse is dropped.
        PASS, SKIP, TAIL: begin
          if (entry_last || !entry_burst) begin
            state_next = GAP;
          end
        end
        default: begin
          state_next = state_q;
        end
      endcase
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state_q <= GAP;
    end else begin
      state_q <= state_next;
    end
  end

  // PULSE AND DWELL STATE
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      hunting_q <= 1'b1;
      corr_pending_q <= 1'b0;
      dwell_flag_q <= 1'b0;
      sample_index_q <= '0;
    end else begin
      if (fifo_clear) begin
        hunting_q <= 1'b1;
      end else if (dwell_start) begin
        hunting_q <= 1'b0;
      end else if (short_burst && current_dwell) begin
        hunting_q <= 1'b1;
      end

      corr_pending_q <= valid_burst_end || (corr_pending_q && !corr_valid);

      if (burst_start) begin
        dwell_flag_q <= entry_dwell;
      end

      if (pass_sample) begin
        sample_index_q <= current_index + 7'd1;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      gate_count_q <= '0;
      frontier_q <= '0;
      finished_q <= '0;
      reach_q <= '0;
      pulse_count_q <= '0;
    end else begin
      if (valid_burst_end) begin
        gate_count_q <= '0;
      end else if (flush_end) begin
        gate_count_q <= active_gates_q;
      end else if (take_gate || flush_issue) begin
        gate_count_q <= gate_count_plus;
      end

      if (dwell_start) begin
        frontier_q <= '0;
      end else if (take_gate && first_path) begin
        frontier_q <= gate_count_plus;
      end

      if (dwell_start || flush_end) begin
        finished_q <= frontier_q;
      end

      if (valid_burst_end) begin
        reach_q <= dwell_start ? 10'd0 : gate_count_q;
      end

      if (dwell_start) begin
        pulse_count_q <= 8'd1;
      end else if (valid_burst_end) begin
        pulse_count_q <= pulse_count_q + 8'd1;
      end
    end
  end

  // ACTIVE CONFIGURATION
  // A dwell with the correction bypassed loads a zero gate spacing, and the tracker takes a zero distance, so the
  // NCO start and step of its pulses are zero.
  logic cfg_gclk;

  pru_clock_gate u_cfg_clock_gate (
    .clk     (clk_core),
    .enable  (dwell_start),
    .scan_en (scan_en),
    .gclk    (cfg_gclk)
  );

  always_ff @(posedge cfg_gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      active_gates_q <= 10'(CFG_RESET[CFG_GATES_LSB +: 9]) + 10'd1;
      k1_q <= CFG_RESET[CFG_K1_LSB +: 16];
      k2_q <= CFG_RESET[CFG_K2_LSB +: 16];
      gate_delay_q <= CFG_RESET[CFG_DELAY_LSB +: 12];
      gate_spacing_q <= CFG_RESET[CFG_SPACING_LSB +: 8];
    end else begin
      active_gates_q <= 10'(cfg_pending[CFG_GATES_LSB +: 9]) + 10'd1;
      k1_q <= cfg_pending[CFG_K1_LSB +: 16];
      k2_q <= cfg_pending[CFG_K2_LSB +: 16];
      gate_delay_q <= cfg_pending[CFG_DELAY_LSB +: 12];
      gate_spacing_q <= corr_bypass_pending ? 8'd0 : cfg_pending[CFG_SPACING_LSB +: 8];
    end
  end

  // The bypass bit stays off the gated bank, on the core clock with an enable.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      corr_bypass_q <= 1'b0;
    end else if (dwell_start) begin
      corr_bypass_q <= corr_bypass_pending;
    end
  end

  // The tracker samples acquire with its angle result, which comes before the next burst can end.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      acquire_q <= 1'b0;
    end else if (valid_burst_end) begin
      acquire_q <= dwell_start && cfg_pending[CFG_ACQUIRE];
    end
  end

  assign acquire = acquire_q;
  assign corr_bypass = corr_bypass_q;
  assign k1 = k1_q;
  assign k2 = k2_q;
  assign gate_delay = gate_delay_q;
  assign gate_spacing = gate_spacing_q;

  // SAMPLE REGISTER
  // One register serves both the burst and the gate stream, since each unit looks at it only under its own valid.
  logic        sample_gclk;
  logic [55:0] sample_q;

  pru_clock_gate u_sample_clock_gate (
    .clk     (clk_core),
    .enable  (pass_sample || take_gate),
    .scan_en (scan_en),
    .gclk    (sample_gclk)
  );

  always_ff @(posedge sample_gclk) begin
    sample_q <= rd_data[55:0];
  end

  assign smp_data = sample_q;
  assign gate_data = sample_q;

  // BURST STREAM
  logic smp_valid_q;
  logic smp_first_q;
  logic smp_last_q;
  logic smp_ok_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      smp_valid_q <= 1'b0;
      smp_first_q <= 1'b0;
      smp_last_q <= 1'b0;
      smp_ok_q <= 1'b0;
    end else begin
      smp_valid_q <= pass_sample;
      smp_first_q <= pass_sample && burst_start;
      smp_last_q <= burst_end;
      smp_ok_q <= valid_burst_end;
    end
  end

  assign smp_valid = smp_valid_q;
  assign smp_first = smp_first_q;
  assign smp_last = smp_last_q;
  assign smp_ok = smp_ok_q;

  // GATE STREAM
  // Flush entries run down the same pipeline with the write bit clear, so the lanes read and send without writing.
  logic                 gate_valid_q;
  logic                 gate_first_q;
  logic [TAG_WIDTH-1:0] gate_tag_q;
  logic [TAG_WIDTH-1:0] gate_tag_next;

  always_comb begin
    gate_tag_next = '0;
    gate_tag_next[TAG_GATE_LSB +: 9] = gate_count_q[8:0];
    gate_tag_next[TAG_FIRST] = first_path;
    gate_tag_next[TAG_SEND] = send_path;
    gate_tag_next[TAG_WRITE] = take_gate;
    gate_tag_next[TAG_LAG] = lag_valid && take_gate;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      gate_valid_q <= 1'b0;
      gate_first_q <= 1'b0;
      gate_tag_q <= '0;
    end else begin
      gate_valid_q <= take_gate || flush_issue;
      gate_first_q <= take_gate && gate_count_q == 10'd0;
      gate_tag_q <= gate_tag_next;
    end
  end

  assign gate_valid = gate_valid_q;
  assign gate_first = gate_first_q;
  assign gate_tag = gate_tag_q;

  // PREVIOUS-H READ
  logic [PREV_STAGES-1:0] prev_valid_q;
  logic [8:0]             prev_gate_q [PREV_STAGES];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      prev_valid_q <= '0;
    end else begin
      prev_valid_q <= {prev_valid_q[PREV_STAGES-2:0], gate_valid_q && gate_tag_q[TAG_LAG]};
    end
  end

  always_ff @(posedge clk_core) begin
    prev_gate_q[0] <= gate_tag_q[TAG_GATE_LSB +: 9];
    for (int stage = 1; stage < PREV_STAGES; stage++) begin
      prev_gate_q[stage] <= prev_gate_q[stage-1];
    end
  end

  assign prev_rd_en = prev_valid_q[PREV_STAGES-1];
  assign prev_rd_gate = prev_gate_q[PREV_STAGES-1];

  // COUNTERS
  logic        lost_valid_q;
  logic [9:0]  lost_count_q;
  logic [15:0] gate_excess_q;
  logic [15:0] pulse_error_q;
  logic [15:0] dwell_count_q;
  logic [7:0]  dwell_pulses_q;
  logic        pulse_error_event;
`ifdef PRU_GRADE_90
  logic        pulse_error_event_q;
  logic        dwell_start_q;
`endif

  assign pulse_error_event = limit_drop || short_burst || long_burst;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lost_valid_q <= 1'b0;
      lost_count_q <= '0;
      gate_excess_q <= '0;
      pulse_error_q <= '0;
      dwell_count_q <= '0;
      dwell_pulses_q <= '0;
`ifdef PRU_GRADE_90
      pulse_error_event_q <= 1'b0;
      dwell_start_q <= 1'b0;
`endif
    end else begin
      lost_valid_q <= dwell_start && finished_q > frontier_q;
      if (dwell_start) begin
        lost_count_q <= finished_q - frontier_q;
      end

      if (excess_gate && gate_excess_q != 16'hFFFF) begin
        gate_excess_q <= gate_excess_q + 16'd1;
      end

`ifdef PRU_GRADE_90
      // Both counters step one edge after their event, which is decoded late from the FIFO's read side.
      pulse_error_event_q <= pulse_error_event;
      dwell_start_q <= dwell_start;

      if (pulse_error_event_q && pulse_error_q != 16'hFFFF) begin
        pulse_error_q <= pulse_error_q + 16'd1;
      end

      if (dwell_start_q && dwell_count_q != 16'hFFFF) begin
        dwell_count_q <= dwell_count_q + 16'd1;
      end
`else
      if (pulse_error_event && pulse_error_q != 16'hFFFF) begin
        pulse_error_q <= pulse_error_q + 16'd1;
      end

      if (dwell_start && dwell_count_q != 16'hFFFF) begin
        dwell_count_q <= dwell_count_q + 16'd1;
      end
`endif

      if (dwell_start) begin
        dwell_pulses_q <= pulse_count_q;
      end
    end
  end

  assign lost_valid = lost_valid_q;
  assign lost_count = lost_count_q;
  assign gate_excess = gate_excess_q;
  assign pulse_error = pulse_error_q;
  assign dwell_count = dwell_count_q;
  assign dwell_pulses = dwell_pulses_q;

endmodule
