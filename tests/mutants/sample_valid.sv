// The sequencer against its copy with the burst sample valid flop left without reset, on shared inputs.
module sample_valid
  import pru_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_request_n,
  input  logic                 rd_offer,
  input  logic [58:0]          rd_data,
  input  logic                 clear_offer,
  input  logic [CFG_WIDTH-1:0] cfg_pending,
  input  logic                 corr_bypass_pending,
  input  logic                 corr_valid
);

  localparam int OUTPUTS = 1 + 1 + 1 + 1 + 16 + 16 + 12 + 8 + 1 + 1 + TAG_WIDTH + 1 + 9 + 1 + 10 + 16 + 16 + 16 + 8;

  logic                 rd_valid;
  logic                 fifo_clear;
  logic                 rd_en [2];
  logic                 smp_valid [2];
  logic [55:0]          smp_data [2];
  logic                 smp_first [2];
  logic                 smp_last [2];
  logic                 smp_ok [2];
  logic                 acquire [2];
  logic                 corr_bypass [2];
  logic [15:0]          k1 [2];
  logic [15:0]          k2 [2];
  logic [11:0]          gate_delay [2];
  logic [7:0]           gate_spacing [2];
  logic                 gate_valid [2];
  logic                 gate_first [2];
  logic [55:0]          gate_data [2];
  logic [TAG_WIDTH-1:0] gate_tag [2];
  logic                 prev_rd_en [2];
  logic [8:0]           prev_rd_gate [2];
  logic                 lost_valid [2];
  logic [9:0]           lost_count [2];
  logic [15:0]          gate_excess [2];
  logic [15:0]          pulse_error [2];
  logic [15:0]          dwell_count [2];
  logic [7:0]           dwell_pulses [2];
  logic [OUTPUTS-1:0]   controls [2];

  // RESET
  // As the reset synchronizer gives it: asserted at any time, released after at least two falling edges of clk_core,
  // so that every reset spans a rising edge.
  logic rst_core_n;
  logic release_1_q;

  always_ff @(negedge clk_core or negedge rst_request_n) begin
    if (!rst_request_n) begin
      release_1_q <= 1'b0;
      rst_core_n <= 1'b0;
    end else begin
      release_1_q <= 1'b1;
      rst_core_n <= release_1_q;
    end
  end

  // INPUT FIFO
  // The FIFO's core side clears at once in a core reset, and shows no entry while it is clear.
  assign fifo_clear = clear_offer || !rst_core_n;
  assign rd_valid = rd_offer && !fifo_clear;

  pru_seq u_original (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .scan_en      (1'b0),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .fifo_clear   (fifo_clear),
    .rd_en        (rd_en[0]),
    .cfg_pending  (cfg_pending),
    .corr_bypass_pending (corr_bypass_pending),
    .smp_valid    (smp_valid[0]),
    .smp_data     (smp_data[0]),
    .smp_first    (smp_first[0]),
    .smp_last     (smp_last[0]),
    .smp_ok       (smp_ok[0]),
    .corr_valid   (corr_valid),
    .acquire      (acquire[0]),
    .corr_bypass  (corr_bypass[0]),
    .k1           (k1[0]),
    .k2           (k2[0]),
    .gate_delay   (gate_delay[0]),
    .gate_spacing (gate_spacing[0]),
    .gate_valid   (gate_valid[0]),
    .gate_first   (gate_first[0]),
    .gate_data    (gate_data[0]),
    .gate_tag     (gate_tag[0]),
    .prev_rd_en   (prev_rd_en[0]),
    .prev_rd_gate (prev_rd_gate[0]),
    .lost_valid   (lost_valid[0]),
    .lost_count   (lost_count[0]),
    .gate_excess  (gate_excess[0]),
    .pulse_error  (pulse_error[0]),
    .dwell_count  (dwell_count[0]),
    .dwell_pulses (dwell_pulses[0])
  );

  pru_seq_mutant u_mutant (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .scan_en      (1'b0),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .fifo_clear   (fifo_clear),
    .rd_en        (rd_en[1]),
    .cfg_pending  (cfg_pending),
    .corr_bypass_pending (corr_bypass_pending),
    .smp_valid    (smp_valid[1]),
    .smp_data     (smp_data[1]),
    .smp_first    (smp_first[1]),
    .smp_last     (smp_last[1]),
    .smp_ok       (smp_ok[1]),
    .corr_valid   (corr_valid),
    .acquire      (acquire[1]),
    .corr_bypass  (corr_bypass[1]),
    .k1           (k1[1]),
    .k2           (k2[1]),
    .gate_delay   (gate_delay[1]),
    .gate_spacing (gate_spacing[1]),
    .gate_valid   (gate_valid[1]),
    .gate_first   (gate_first[1]),
    .gate_data    (gate_data[1]),
    .gate_tag     (gate_tag[1]),
    .prev_rd_en   (prev_rd_en[1]),
    .prev_rd_gate (prev_rd_gate[1]),
    .lost_valid   (lost_valid[1]),
    .lost_count   (lost_count[1]),
    .gate_excess  (gate_excess[1]),
    .pulse_error  (pulse_error[1]),
    .dwell_count  (dwell_count[1]),
    .dwell_pulses (dwell_pulses[1])
  );

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    assign controls[copy] = {rd_en[copy], smp_first[copy], smp_last[copy], smp_ok[copy], k1[copy],
                             k2[copy], gate_delay[copy], gate_spacing[copy], gate_valid[copy], gate_first[copy],
                             gate_tag[copy], acquire[copy], prev_rd_gate[copy], lost_valid[copy], lost_count[copy],
                             gate_excess[copy], pulse_error[copy], dwell_count[copy], dwell_pulses[copy]};
  end

  // FIRST CYCLE OF A RESET
  // In reset the flop's next value is its reset value, because the FIFO shows no entry. The flop without reset
  // therefore keeps its old value only from the fall of rst_core_n to the next rising edge of clk_core. The flag
  // below is set by every fall and cleared by every edge.
  logic fall_q;
  logic edge_q;
  logic stale;

  always_ff @(negedge rst_core_n) begin
    fall_q <= !edge_q;
  end

  always_ff @(posedge clk_core) begin
    edge_q <= fall_q;
  end

  assign stale = fall_q != edge_q;

  // PORTS
  always_comb begin
    assert (controls[0] == controls[1]);
    assert (prev_rd_en[0] == prev_rd_en[1]);
    assert (corr_bypass[0] == corr_bypass[1]);
    assert (smp_data[0] == smp_data[1]);
    assert (gate_data[0] == gate_data[1]);
    assert (smp_valid[0] == smp_valid[1] || stale);
  end

endmodule
