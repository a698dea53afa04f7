// Polarimetric phase-referencing and covariance unit.
module pru
  import pru_pkg::*;
#(
  parameter int PHASOR_WIDTH = 12
) (
  input  logic         clk_core,
  input  logic         clk_rx,
  input  logic         clk_fab,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_rx_n,
  input  logic         rst_fab_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [13:0]  rx_h_i,
  input  logic [13:0]  rx_h_q,
  input  logic [13:0]  rx_v_i,
  input  logic [13:0]  rx_v_q,
  input  logic         rx_valid,
  input  logic         rx_burst,
  input  logic         rx_dwell,
  output logic [191:0] mo_data,
  output logic [8:0]   mo_gate,
  output logic         mo_valid,
  input  logic         mo_ready,
  input  logic         ahb_hsel,
  input  logic         ahb_hwrite,
  input  logic         ahb_hready,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp
);

  // CLOCKS
  logic core_clk;
  logic rx_clk;
  logic fab_clk;

  pru_clock_mux u_clk_core_mux (
    .clk_func  (clk_core),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  pru_clock_mux u_clk_rx_mux (
    .clk_func  (clk_rx),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rx_clk)
  );

  pru_clock_mux u_clk_fab_mux (
    .clk_func  (clk_fab),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (fab_clk)
  );

  // RESETS
  logic core_rst_n;
  logic rx_rst_n;
  logic fab_rst_n;

  pru_reset_sync u_rst_core_sync (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  pru_reset_sync u_rst_rx_sync (
    .clk       (rx_clk),
    .rst_in_n  (rst_rx_n),
    .test_mode (test_mode),
    .rst_out_n (rx_rst_n)
  );

  pru_reset_sync u_rst_fab_sync (
    .clk       (fab_clk),
    .rst_in_n  (rst_fab_n),
    .test_mode (test_mode),
    .rst_out_n (fab_rst_n)
  );

  // SCAN
  // The chains are stitched in the layout, which then drives scan_out and reads scan_in.
  logic [7:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = 8'd0;

  // RECEIVE FIFO
  logic [15:0] ovf_gray;
  logic        rx_resetting;
  logic        rd_en;
  logic        rd_valid;
  logic [58:0] rd_data;
  logic        fifo_clear;

  pru_rx_fifo u_rx_fifo (
    .clk_rx       (rx_clk),
    .rst_rx_n     (rx_rst_n),
    .clk_core     (core_clk),
    .rst_core_n   (core_rst_n),
    .scan_en      (scan_en),
    .rx_h_i       (rx_h_i),
    .rx_h_q       (rx_h_q),
    .rx_v_i       (rx_v_i),
    .rx_v_q       (rx_v_q),
    .rx_valid     (rx_valid),
    .rx_burst     (rx_burst),
    .rx_dwell     (rx_dwell),
    .ovf_gray     (ovf_gray),
    .rx_resetting (rx_resetting),
    .rd_en        (rd_en),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .fifo_clear   (fifo_clear)
  );

  // SEQUENCER
  logic [CFG_WIDTH-1:0] cfg_pending;
  logic                 corr_bypass_pending;
  logic                 corr_bypass;
  logic                 smp_valid;
  logic [55:0]          smp_data;
  logic                 smp_first;
  logic                 smp_last;
  logic                 smp_ok;
  logic                 corr_valid;
  logic                 acquire;
  logic [15:0]          k1;
  logic [15:0]          k2;
  logic [11:0]          gate_delay;
  logic [7:0]           gate_spacing;
  logic                 gate_valid;
  logic                 gate_first;
  logic [55:0]          gate_data;
  logic [TAG_WIDTH-1:0] gate_tag;
  logic                 prev_rd_en;
  logic [8:0]           prev_rd_gate;
  logic                 lost_valid;
  logic [9:0]           lost_count;
  logic [15:0]          gate_excess;
  logic [15:0]          pulse_error;
  logic [15:0]          dwell_count;
  logic [7:0]           dwell_pulses;

  pru_seq u_seq (
    .clk_core     (core_clk),
    .rst_core_n   (core_rst_n),
    .scan_en      (scan_en),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .fifo_clear   (fifo_clear),
    .rd_en        (rd_en),
    .cfg_pending  (cfg_pending),
    .corr_bypass_pending (corr_bypass_pending),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .smp_first    (smp_first),
    .smp_last     (smp_last),
    .smp_ok       (smp_ok),
    .corr_valid   (corr_valid),
    .acquire      (acquire),
    .corr_bypass  (corr_bypass),
    .k1           (k1),
    .k2           (k2),
    .gate_delay   (gate_delay),
    .gate_spacing (gate_spacing),
    .gate_valid   (gate_valid),
    .gate_first   (gate_first),
    .gate_data    (gate_data),
    .gate_tag     (gate_tag),
    .prev_rd_en   (prev_rd_en),
    .prev_rd_gate (prev_rd_gate),
    .lost_valid   (lost_valid),
    .lost_count   (lost_count),
    .gate_excess  (gate_excess),
    .pulse_error  (pulse_error),
    .dwell_count  (dwell_count),
    .dwell_pulses (dwell_pulses)
  );

  // BURST ANALYZER AND TRACKER
  logic        ang_valid;
  logic [23:0] theta_h;
  logic [23:0] theta_v;
  logic [23:0] alpha_h;
  logic [23:0] alpha_v;
  logic [7:0]  burst_len;
  logic [23:0] nco_start;
  logic [23:0] nco_step;
  logic [23:0] theta_h_q;
  logic [23:0] theta_v_q;
  logic [31:0] x1;
  logic [31:0] x2;

  pru_burst u_burst (
    .clk_core   (core_clk),
    .rst_core_n (core_rst_n),
    .scan_en    (scan_en),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .smp_first  (smp_first),
    .smp_last   (smp_last),
    .smp_ok     (smp_ok),
    .ang_valid  (ang_valid),
    .theta_h    (theta_h),
    .theta_v    (theta_v),
    .alpha_h    (alpha_h),
    .alpha_v    (alpha_v),
    .burst_len  (burst_len)
  );

  pru_tracker u_tracker (
    .clk_core     (core_clk),
    .rst_core_n   (core_rst_n),
    .scan_en      (scan_en),
    .ang_valid    (ang_valid),
    .theta_h      (theta_h),
    .theta_v      (theta_v),
    .alpha_h      (alpha_h),
    .alpha_v      (alpha_v),
    .burst_len    (burst_len),
    .acquire      (acquire),
    .corr_bypass  (corr_bypass),
    .k1           (k1),
    .k2           (k2),
    .gate_delay   (gate_delay),
    .gate_spacing (gate_spacing),
    .corr_valid   (corr_valid),
    .nco_start    (nco_start),
    .nco_step     (nco_step),
    .theta_h_q    (theta_h_q),
    .theta_v_q    (theta_v_q),
    .x1           (x1),
    .x2           (x2)
  );

  // CORRECTION NCO AND ROTATORS
  logic                    phase_valid;
  logic [PHASOR_WIDTH-1:0] phase_index_h;
  logic [PHASOR_WIDTH-1:0] phase_index_v;
  logic [55:0]             phase_data;
  logic                    rot_valid;
  logic [TAG_WIDTH-1:0]    rot_tag;
  logic [11:0]             rot_h_i;
  logic [11:0]             rot_h_q;
  logic [11:0]             rot_v_i;
  logic [11:0]             rot_v_q;

  pru_corr_nco #(
    .PHASOR_WIDTH (PHASOR_WIDTH)
  ) u_corr_nco (
    .clk_core      (core_clk),
    .rst_core_n    (core_rst_n),
    .scan_en       (scan_en),
    .nco_start     (nco_start),
    .nco_step      (nco_step),
    .theta_h_q     (theta_h_q),
    .theta_v_q     (theta_v_q),
    .gate_valid    (gate_valid),
    .gate_first    (gate_first),
    .gate_data     (gate_data),
    .gate_tag      (gate_tag),
    .phase_valid   (phase_valid),
    .phase_index_h (phase_index_h),
    .phase_index_v (phase_index_v),
    .phase_data    (phase_data),
    .rot_valid     (rot_valid),
    .rot_tag       (rot_tag)
  );

  pru_rotator #(
    .PHASOR_WIDTH (PHASOR_WIDTH)
  ) u_rot_h (
    .clk_core   (core_clk),
    .rst_core_n (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (phase_valid),
    .in_index   (phase_index_h),
    .in_i       (phase_data[13:0]),
    .in_q       (phase_data[27:14]),
    .out_i      (rot_h_i),
    .out_q      (rot_h_q)
  );

  pru_rotator #(
    .PHASOR_WIDTH (PHASOR_WIDTH)
  ) u_rot_v (
    .clk_core   (core_clk),
    .rst_core_n (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (phase_valid),
    .in_index   (phase_index_v),
    .in_i       (phase_data[41:28]),
    .in_q       (phase_data[55:42]),
    .out_i      (rot_v_i),
    .out_q      (rot_v_q)
  );

  // PREVIOUS-H STORE
  logic [11:0] prev_i;
  logic [11:0] prev_q;

  pru_prev_h u_prev_h (
    .clk_core   (core_clk),
    .rst_core_n (core_rst_n),
    .scan_en    (scan_en),
    .rd_en      (prev_rd_en),
    .rd_gate    (prev_rd_gate),
    .rot_valid  (rot_valid),
    .rot_tag    (rot_tag),
    .h_i        (rot_h_i),
    .h_q        (rot_h_q),
    .p_i        (prev_i),
    .p_q        (prev_q)
  );

  // COVARIANCE LANES
  logic [31:0] finished_hh;
  logic [31:0] finished_vv;
  logic [31:0] finished_hv_re;
  logic [31:0] finished_hv_im;
  logic [31:0] finished_r1_re;
  logic [31:0] finished_r1_im;

  pru_lane #(
    .KIND ("hh")
  ) u_lane_hh (
    .clk_core   (core_clk),
    .rst_core_n (core_rst_n),
    .scan_en    (scan_en),
    .rot_valid  (rot_valid),
    .rot_tag    (rot_tag),
    .x_i        (rot_h_i),
    .x_q        (rot_h_q),
    .y_i        (rot_h_i),
    .y_q        (rot_h_q),
    .finished   (finished_hh)
  );

  pru_lane #(
    .KIND ("vv")
  ) u_lane_vv (
    .clk_core   (core_clk),
    .rst_core_n (core_rst_n),
    .scan_en    (scan_en),
    .rot_valid  (rot_valid),
    .rot_tag    (rot_tag),
    .x_i        (rot_v_i),
    .x_q        (rot_v_q),
    .y_i        (rot_v_i),
    .y_q        (rot_v_q),
    .finished   (finished_vv)
  );

  pru_lane #(
    .KIND ("hv_re")
  ) u_lane_hv_re (
    .clk_core   (core_clk),
    .rst_core_n (core_rst_n),
    .scan_en    (scan_en),
    .rot_valid  (rot_valid),
    .rot_tag    (rot_tag),
    .x_i        (rot_h_i),
    .x_q        (rot_h_q),
    .y_i        (rot_v_i),
    .y_q        (rot_v_q),
    .finished   (finished_hv_re)
  );

  pru_lane #(
    .KIND ("hv_im")
  ) u_lane_hv_im (
    .clk_core   (core_clk),
    .rst_core_n (core_rst_n),
    .scan_en    (scan_en),
    .rot_valid  (rot_valid),
    .rot_tag    (rot_tag),
    .x_i        (rot_h_i),
    .x_q        (rot_h_q),
    .y_i        (rot_v_i),
    .y_q        (rot_v_q),
    .finished   (finished_hv_im)
  );

  pru_lane #(
    .KIND ("r1_re")
  ) u_lane_r1_re (
    .clk_core   (core_clk),
    .rst_core_n (core_rst_n),
    .scan_en    (scan_en),
    .rot_valid  (rot_valid),
    .rot_tag    (rot_tag),
    .x_i        (rot_h_i),
    .x_q        (rot_h_q),
    .y_i        (prev_i),
    .y_q        (prev_q),
    .finished   (finished_r1_re)
  );

  pru_lane #(
    .KIND ("r1_im")
  ) u_lane_r1_im (
    .clk_core   (core_clk),
    .rst_core_n (core_rst_n),
    .scan_en    (scan_en),
    .rot_valid  (rot_valid),
    .rot_tag    (rot_tag),
    .x_i        (rot_h_i),
    .x_q        (rot_h_q),
    .y_i        (prev_i),
    .y_q        (prev_q),
    .finished   (finished_r1_im)
  );

  // OUTPUT STAGE
  logic [15:0] mo_drop;

  pru_out u_out (
    .clk_core       (core_clk),
    .rst_core_n     (core_rst_n),
    .scan_en        (scan_en),
    .rot_valid      (rot_valid),
    .rot_tag        (rot_tag),
    .finished_words ({finished_r1_im, finished_r1_re, finished_hv_im, finished_hv_re, finished_vv, finished_hh}),
    .lost_valid     (lost_valid),
    .lost_count     (lost_count),
    .mo_data        (mo_data),
    .mo_gate        (mo_gate),
    .mo_valid       (mo_valid),
    .mo_ready       (mo_ready),
    .mo_drop        (mo_drop)
  );

  // REGISTERS AND CROSSINGS
  logic                    cfg_req;
  logic [CFG_WIDTH-1:0]    cfg_data;
  logic                    cfg_corr_bypass;
  logic                    cfg_ack;
  logic                    status_req;
  logic [STATUS_WIDTH-1:0] status_data;
  logic                    status_ack;
  logic                    core_resetting;

  pru_ahb_regs u_ahb_regs (
    .clk_fab       (fab_clk),
    .rst_fab_n     (fab_rst_n),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .cfg_req       (cfg_req),
    .cfg_data      (cfg_data),
    .cfg_corr_bypass (cfg_corr_bypass),
    .cfg_ack       (cfg_ack),
    .status_req    (status_req),
    .status_data   (status_data),
    .status_ack    (status_ack),
    .ovf_gray      (ovf_gray),
    .core_in_reset (core_resetting),
    .rx_in_reset   (rx_resetting)
  );

  pru_cfg_cdc u_cfg_cdc (
    .clk_core       (core_clk),
    .rst_core_n     (core_rst_n),
    .scan_en        (scan_en),
    .cfg_req        (cfg_req),
    .cfg_data       (cfg_data),
    .cfg_corr_bypass (cfg_corr_bypass),
    .cfg_ack        (cfg_ack),
    .cfg_pending    (cfg_pending),
    .corr_bypass_pending (corr_bypass_pending),
    .mo_drop        (mo_drop),
    .gate_excess    (gate_excess),
    .pulse_error    (pulse_error),
    .x1             (x1),
    .x2             (x2),
    .dwell_count    (dwell_count),
    .dwell_pulses   (dwell_pulses),
    .status_req     (status_req),
    .status_data    (status_data),
    .status_ack     (status_ack),
    .core_resetting (core_resetting)
  );

endmodule
