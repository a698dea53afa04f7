// The core side of the handshakes against its copy with the status request flop left without reset.
module status_request
  import pru_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_core_n,
  input  logic                 cfg_req,
  input  logic [CFG_WIDTH-1:0] cfg_data,
  input  logic                 cfg_corr_bypass,
  input  logic [15:0]          mo_drop,
  input  logic [15:0]          gate_excess,
  input  logic [15:0]          pulse_error,
  input  logic [31:0]          x1,
  input  logic [31:0]          x2,
  input  logic [15:0]          dwell_count,
  input  logic [7:0]           dwell_pulses,
  input  logic                 status_ack
);

  logic                    cfg_ack [2];
  logic [CFG_WIDTH-1:0]    cfg_pending [2];
  logic                    corr_bypass_pending [2];
  logic                    status_req [2];
  logic [STATUS_WIDTH-1:0] status_data [2];
  logic                    core_resetting [2];

  pru_cfg_cdc u_original (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .scan_en        (1'b0),
    .cfg_req        (cfg_req),
    .cfg_data       (cfg_data),
    .cfg_corr_bypass (cfg_corr_bypass),
    .cfg_ack        (cfg_ack[0]),
    .cfg_pending    (cfg_pending[0]),
    .corr_bypass_pending (corr_bypass_pending[0]),
    .mo_drop        (mo_drop),
    .gate_excess    (gate_excess),
    .pulse_error    (pulse_error),
    .x1             (x1),
    .x2             (x2),
    .dwell_count    (dwell_count),
    .dwell_pulses   (dwell_pulses),
    .status_req     (status_req[0]),
    .status_data    (status_data[0]),
    .status_ack     (status_ack),
    .core_resetting (core_resetting[0])
  );

  pru_cfg_cdc_mutant u_mutant (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .scan_en        (1'b0),
    .cfg_req        (cfg_req),
    .cfg_data       (cfg_data),
    .cfg_corr_bypass (cfg_corr_bypass),
    .cfg_ack        (cfg_ack[1]),
    .cfg_pending    (cfg_pending[1]),
    .corr_bypass_pending (corr_bypass_pending[1]),
    .mo_drop        (mo_drop),
    .gate_excess    (gate_excess),
    .pulse_error    (pulse_error),
    .x1             (x1),
    .x2             (x2),
    .dwell_count    (dwell_count),
    .dwell_pulses   (dwell_pulses),
    .status_req     (status_req[1]),
    .status_data    (status_data[1]),
    .status_ack     (status_ack),
    .core_resetting (core_resetting[1])
  );

  // FIRST CYCLE OF A RESET
  // The reset value of the request flop is also its next value in reset, because the acknowledge synchronizer resets
  // high. The flop without reset therefore keeps its old value only from the fall of rst_core_n to the next rising
  // edge of clk_core. The flag below is set by every fall and cleared by every edge.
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
    assert (cfg_ack[0] == cfg_ack[1]);
    assert (cfg_pending[0] == cfg_pending[1]);
    assert (corr_bypass_pending[0] == corr_bypass_pending[1]);
    assert (status_data[0] == status_data[1]);
    assert (core_resetting[0] == core_resetting[1]);
    assert (status_req[0] == status_req[1] || stale);
  end

endmodule
