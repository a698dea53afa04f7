// The register slave against its copy with the status capture changed, on shared inputs.
module status_capture
  import pru_pkg::*;
(
  input  logic                    clk_fab,
  input  logic                    rst_fab_n,
  input  logic                    ahb_hsel,
  input  logic [11:0]             ahb_haddr,
  input  logic [1:0]              ahb_htrans,
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  input  logic [31:0]             ahb_hwdata,
  input  logic                    ahb_hready,
  input  logic                    cfg_ack,
  input  logic                    status_req,
  input  logic [STATUS_WIDTH-1:0] status_offer,
  input  logic [15:0]             ovf_gray,
  input  logic                    core_in_reset,
  input  logic                    rx_in_reset
);

  logic [31:0]          hrdata [2];
  logic                 hreadyout [2];
  logic                 hresp [2];
  logic                 cfg_req [2];
  logic [CFG_WIDTH-1:0] cfg_data [2];
  logic                 cfg_corr_bypass [2];
  logic                 status_ack [2];

  // CORE SIDE
  // The core changes the status set only after its request was low at the last two edges of clk_fab, so the set
  // stands still while the slave's synchronized request is high. Any other offer is not taken.
  logic                    request_1_q;
  logic                    request_2_q;
  logic [STATUS_WIDTH-1:0] data_q;
  logic [STATUS_WIDTH-1:0] status_data;

  assign status_data = !request_1_q && !request_2_q ? status_offer : data_q;

  always_ff @(posedge clk_fab) begin
    request_1_q <= status_req;
    request_2_q <= request_1_q;
    data_q <= status_data;
  end

  pru_ahb_regs u_original (
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .scan_en       (1'b0),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (hrdata[0]),
    .ahb_hreadyout (hreadyout[0]),
    .ahb_hresp     (hresp[0]),
    .cfg_req       (cfg_req[0]),
    .cfg_data      (cfg_data[0]),
    .cfg_corr_bypass (cfg_corr_bypass[0]),
    .cfg_ack       (cfg_ack),
    .status_req    (status_req),
    .status_data   (status_data),
    .status_ack    (status_ack[0]),
    .ovf_gray      (ovf_gray),
    .core_in_reset (core_in_reset),
    .rx_in_reset   (rx_in_reset)
  );

  pru_ahb_regs_mutant u_mutant (
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .scan_en       (1'b0),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (hrdata[1]),
    .ahb_hreadyout (hreadyout[1]),
    .ahb_hresp     (hresp[1]),
    .cfg_req       (cfg_req[1]),
    .cfg_data      (cfg_data[1]),
    .cfg_corr_bypass (cfg_corr_bypass[1]),
    .cfg_ack       (cfg_ack),
    .status_req    (status_req),
    .status_data   (status_data),
    .status_ack    (status_ack[1]),
    .ovf_gray      (ovf_gray),
    .core_in_reset (core_in_reset),
    .rx_in_reset   (rx_in_reset)
  );

  // PORTS
  always_comb begin
    assert (hrdata[0] == hrdata[1]);
    assert (hreadyout[0] == hreadyout[1]);
    assert (hresp[0] == hresp[1]);
    assert (cfg_req[0] == cfg_req[1]);
    assert (cfg_data[0] == cfg_data[1]);
    assert (cfg_corr_bypass[0] == cfg_corr_bypass[1]);
    assert (status_ack[0] == status_ack[1]);
  end

endmodule
