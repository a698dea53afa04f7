// The sequencer against its copy with the sample register's clock gate held on, on shared inputs.
module sample_gate
  import pru_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_core_n,
  input  logic                 rd_valid,
  input  logic [58:0]          rd_data,
  input  logic                 fifo_clear,
  input  logic [CFG_WIDTH-1:0] cfg_pending,
  input  logic                 corr_bypass_pending,
  input  logic                 corr_valid
);

  localparam int OUTPUTS = 1 + 1 + 1 + 1 + 1 + 16 + 16 + 12 + 8 + 1 + 1 + TAG_WIDTH + 1 + 9 + 1 + 10 + 16 + 16 + 16 + 8;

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
    assign controls[copy] = {rd_en[copy], smp_valid[copy], smp_first[copy], smp_last[copy], smp_ok[copy], k1[copy],
                             k2[copy], gate_delay[copy], gate_spacing[copy], gate_valid[copy], gate_first[copy],
                             gate_tag[copy], acquire[copy], prev_rd_gate[copy], lost_valid[copy], lost_count[copy],
                             gate_excess[copy], pulse_error[copy], dwell_count[copy], dwell_pulses[copy]};
  end

  // PORTS
  // The samples need only agree where a unit takes them: the burst analyzer under smp_valid, the gate pipeline
  // for gates that are written. Flush entries carry no sample.
  always_comb begin
    assert (controls[0] == controls[1]);
    assert (prev_rd_en[0] == prev_rd_en[1]);
    assert (corr_bypass[0] == corr_bypass[1]);
    assert (!smp_valid[0] || smp_data[0] == smp_data[1]);
    assert (!(gate_valid[0] && gate_tag[0][TAG_WRITE]) || gate_data[0] == gate_data[1]);
  end

endmodule
