// Core side of the configuration and status handshakes with the register slave.
module pru_cfg_cdc
  import pru_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    scan_en,
  input  logic                    cfg_req,
  input  logic [CFG_WIDTH-1:0]    cfg_data,
  input  logic                    cfg_corr_bypass,
  output logic                    cfg_ack,
  output logic [CFG_WIDTH-1:0]    cfg_pending,
  output logic                    corr_bypass_pending,
  input  logic [15:0]             mo_drop,
  input  logic [15:0]             gate_excess,
  input  logic [15:0]             pulse_error,
  input  logic [31:0]             x1,
  input  logic [31:0]             x2,
  input  logic [15:0]             dwell_count,
  input  logic [7:0]              dwell_pulses,
  output logic                    status_req,
  output logic [STATUS_WIDTH-1:0] status_data,
  input  logic                    status_ack,
  output logic                    core_resetting
);

  logic                    cfg_req_core;
  logic                    cfg_ack_q;
  logic                    cfg_capture;
  logic [CFG_WIDTH-1:0]    cfg_pending_q;
  logic                    corr_bypass_pending_q;
  logic                    status_ack_core;
  logic                    status_req_q;
  logic                    status_load;
  logic                    status_gclk;
  logic [STATUS_WIDTH-1:0] status_snapshot_q;
  logic                    core_resetting_q;

  // CONFIGURATION
  pru_sync #(
    .STAGES (2)
  ) u_cfg_req_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (cfg_req),
    .q     (cfg_req_core)
  );

  assign cfg_capture = cfg_req_core && !cfg_ack_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_ack_q <= 1'b0;
    end else begin
      cfg_ack_q <= cfg_req_core;
    end
  end

  // A plain enable rather than a clock gate, so that the reset value also loads in simulation when the reset is low
  // from time zero.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_pending_q <= CFG_RESET;
    end else if (cfg_capture) begin
      cfg_pending_q <= cfg_data;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      corr_bypass_pending_q <= 1'b0;
    end else if (cfg_capture) begin
      corr_bypass_pending_q <= cfg_corr_bypass;
    end
  end

  assign cfg_ack = cfg_ack_q;
  assign cfg_pending = cfg_pending_q;
  assign corr_bypass_pending = corr_bypass_pending_q;

  // STATUS
  // The acknowledge synchronizer starts high, so that a new snapshot waits until the slave's acknowledge is known low.
  pru_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_status_ack_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (status_ack),
    .q     (status_ack_core)
  );

  assign status_load = !status_req_q && !status_ack_core;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      status_req_q <= 1'b0;
    end else begin
      status_req_q <= !status_ack_core;
    end
  end

  pru_clock_gate u_status_clock_gate (
    .clk     (clk_core),
    .enable  (status_load),
    .scan_en (scan_en),
    .gclk    (status_gclk)
  );

  always_ff @(posedge status_gclk) begin
    status_snapshot_q <= {dwell_pulses, dwell_count, x2, x1, pulse_error, gate_excess, mo_drop};
  end

  assign status_req = status_req_q;
  assign status_data = status_snapshot_q;

  // RESET STATE FOR THE REGISTER SLAVE
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_resetting_q <= 1'b1;
    end else begin
      core_resetting_q <= 1'b0;
    end
  end

  assign core_resetting = core_resetting_q;

endmodule
