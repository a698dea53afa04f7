// AHB-Lite register slave with the fabric side of the configuration and status handshakes.
module pru_ahb_regs
  import pru_pkg::*;
(
  input  logic                    clk_fab,
  input  logic                    rst_fab_n,
  input  logic                    scan_en,
  input  logic                    ahb_hsel,
  input  logic [11:0]             ahb_haddr,
  input  logic [1:0]              ahb_htrans,
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]             ahb_hwdata,             // no register field above bit 15
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    ahb_hready,
  output logic [31:0]             ahb_hrdata,
  output logic                    ahb_hreadyout,
  output logic                    ahb_hresp,
  output logic                    cfg_req,
  output logic [CFG_WIDTH-1:0]    cfg_data,
  output logic                    cfg_corr_bypass,
  input  logic                    cfg_ack,
  input  logic                    status_req,
  input  logic [STATUS_WIDTH-1:0] status_data,
  output logic                    status_ack,
  input  logic [15:0]             ovf_gray,
  input  logic                    core_in_reset,
  input  logic                    rx_in_reset
);

  // REGISTER MAP
  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_CTRL = 4'd1;
  localparam logic [3:0] REG_GATES = 4'd2;
  localparam logic [3:0] REG_GATE_DELAY = 4'd3;
  localparam logic [3:0] REG_GATE_SPACING = 4'd4;
  localparam logic [3:0] REG_K1 = 4'd5;
  localparam logic [3:0] REG_K2 = 4'd6;
  localparam logic [3:0] REG_STATUS = 4'd7;
  localparam logic [3:0] REG_RX_OVERFLOW = 4'd8;
  localparam logic [3:0] REG_MO_DROP = 4'd9;
  localparam logic [3:0] REG_GATE_EXCESS = 4'd10;
  localparam logic [3:0] REG_PULSE_ERROR = 4'd11;
  localparam logic [3:0] REG_TRACK_X1 = 4'd12;
  localparam logic [3:0] REG_TRACK_X2 = 4'd13;
  localparam logic [3:0] REG_DWELL = 4'd14;

  localparam logic [31:0] ID_VALUE = 32'h5052_5502;
  localparam logic [2:0] SIZE_WORD = 3'b010;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  // STATUS SET FIELDS
  localparam int STATUS_MO_DROP_LSB = 0;
  localparam int STATUS_GATE_EXCESS_LSB = 16;
  localparam int STATUS_PULSE_ERROR_LSB = 32;
  localparam int STATUS_X1_LSB = 48;
  localparam int STATUS_X2_LSB = 80;
  localparam int STATUS_DWELL_COUNT_LSB = 112;
  localparam int STATUS_DWELL_PULSES_LSB = 128;

  logic                    address_phase;
  logic [3:0]              index;
  logic                    mapped;
  logic                    writable;
  logic                    legal;
  logic                    wake_q;
  logic                    wake_error;
  logic                    ready_q;
  logic                    resp_q;
  logic                    error_first_q;
  logic                    write_q;
  logic                    read_q;
  logic [3:0]              index_q;
  logic [31:0]             read_word;
  logic [CFG_WIDTH-1:0]    cfg_q;
  logic                    core_reset_fab;
  logic                    rx_reset_fab;
  logic                    cfg_ack_fab;
  logic                    cfg_req_q;
  logic                    cfg_dirty_q;
  logic                    cfg_send;
  logic                    cfg_gclk;
  logic [CFG_WIDTH-1:0]    cfg_send_q;
  logic                    corr_bypass_q;
  logic                    corr_bypass_send_q;
  logic                    cfg_busy;
  logic                    status_req_fab;
  logic                    status_ack_q;
  logic                    status_capture;
  logic                    status_gclk;
  logic [STATUS_WIDTH-1:0] status_q;
  logic                    status_valid_q;
  logic                    status_hidden;
  logic [15:0]             overflow_gray_fab;
  logic [15:0]             overflow_count;

  // ADDRESS PHASE
  assign address_phase = ahb_hsel && ahb_hready && (ahb_htrans == TRANS_NONSEQ || ahb_htrans == TRANS_SEQ);
  assign index = ahb_haddr[5:2];
  assign mapped = ahb_haddr[11:6] == '0 && index != 4'd15;
  assign writable = index >= REG_CTRL && index <= REG_K2;
  assign legal = mapped && ahb_haddr[1:0] == 2'b00 && ahb_hsize == SIZE_WORD && (!ahb_hwrite || writable);

  // RESPONSE
  // hreadyout is low from the reset on. A transfer that waited through the reset holds ahb_hready low, and is ended
  // with ERROR from the first edge after the reset.
  assign wake_error = wake_q && !ahb_hready;

  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      wake_q <= 1'b1;
      ready_q <= 1'b0;
      resp_q <= 1'b0;
      error_first_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      wake_q <= 1'b0;
      if (address_phase) begin
        ready_q <= legal;
        resp_q <= !legal;
        error_first_q <= !legal;
        write_q <= legal && ahb_hwrite;
        read_q <= legal && !ahb_hwrite;
      end else begin
        ready_q <= !wake_error;
        resp_q <= wake_error || error_first_q;
        error_first_q <= wake_error;
        write_q <= 1'b0;
        read_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_fab) begin
    if (address_phase) begin
      index_q <= index;
    end
  end

  assign ahb_hreadyout = ready_q;
  assign ahb_hresp = resp_q;

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      cfg_q <= CFG_RESET;
    end else if (write_q) begin
      case (index_q)
        REG_CTRL:         cfg_q[CFG_ACQUIRE] <= ahb_hwdata[0];
        REG_GATES:        cfg_q[CFG_GATES_LSB +: 9] <= ahb_hwdata[8:0];
        REG_GATE_DELAY:   cfg_q[CFG_DELAY_LSB +: 12] <= ahb_hwdata[11:0];
        REG_GATE_SPACING: cfg_q[CFG_SPACING_LSB +: 8] <= ahb_hwdata[7:0];
        REG_K1:           cfg_q[CFG_K1_LSB +: 16] <= ahb_hwdata[15:0];
        REG_K2:           cfg_q[CFG_K2_LSB +: 16] <= ahb_hwdata[15:0];
        default:          ;
      endcase
    end
  end

  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      corr_bypass_q <= 1'b0;
    end else if (write_q && index_q == REG_CTRL) begin
      corr_bypass_q <= ahb_hwdata[1];
    end
  end

  // RESET STATES
  // Both start high, so that nothing is sent to the core before its state is known.
  pru_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (clk_fab),
    .rst_n (rst_fab_n),
    .d     (core_in_reset),
    .q     (core_reset_fab)
  );

  pru_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_rx_reset_sync (
    .clk   (clk_fab),
    .rst_n (rst_fab_n),
    .d     (rx_in_reset),
    .q     (rx_reset_fab)
  );

  // CONFIGURATION HANDSHAKE
  // The whole set is sent after this reset, after every write and after the core leaves reset. While the core is in
  // reset the request is withdrawn and the send waits, and writes during a send are gathered into one more send.
  pru_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_cfg_ack_sync (
    .clk   (clk_fab),
    .rst_n (rst_fab_n),
    .d     (cfg_ack),
    .q     (cfg_ack_fab)
  );

  assign cfg_send = !cfg_req_q && cfg_dirty_q && !core_reset_fab && !cfg_ack_fab;

  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      cfg_req_q <= 1'b0;
      cfg_dirty_q <= 1'b1;
    end else begin
      if (core_reset_fab || (cfg_req_q && cfg_ack_fab)) begin
        cfg_req_q <= 1'b0;
      end else if (cfg_send) begin
        cfg_req_q <= 1'b1;
      end
      cfg_dirty_q <= write_q || core_reset_fab || (cfg_dirty_q && !cfg_send);
    end
  end

  pru_clock_gate u_cfg_clock_gate (
    .clk     (clk_fab),
    .enable  (cfg_send),
    .scan_en (scan_en),
    .gclk    (cfg_gclk)
  );

  always_ff @(posedge cfg_gclk) begin
    cfg_send_q <= cfg_q;
  end

  // The bypass bit's copy runs on the ungated clock with its own enable, so that it needs no clock gate.
  always_ff @(posedge clk_fab) begin
    if (cfg_send) begin
      corr_bypass_send_q <= corr_bypass_q;
    end
  end

  assign cfg_req = cfg_req_q;
  assign cfg_data = cfg_send_q;
  assign cfg_corr_bypass = corr_bypass_send_q;
  assign cfg_busy = cfg_dirty_q || cfg_req_q || core_reset_fab;

  // STATUS HANDSHAKE
  pru_sync #(
    .STAGES (2)
  ) u_status_req_sync (
    .clk   (clk_fab),
    .rst_n (rst_fab_n),
    .d     (status_req),
    .q     (status_req_fab)
  );

  assign status_capture = status_req_fab && !status_ack_q;

  // The core's registers read zero until the first set arrives after this reset.
  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      status_ack_q <= 1'b0;
      status_valid_q <= 1'b0;
    end else begin
      status_ack_q <= status_req_fab;
      if (status_capture) begin
        status_valid_q <= 1'b1;
      end
    end
  end

  pru_clock_gate u_status_clock_gate (
    .clk     (clk_fab),
    .enable  (status_capture),
    .scan_en (scan_en),
    .gclk    (status_gclk)
  );

  always_ff @(posedge status_gclk) begin
    status_q <= status_data;
  end

  assign status_ack = status_ack_q;

  // RECEIVE OVERFLOW COUNT
  // Read as zero while the receive domain is in reset. The reset state arrives a stage ahead of the count, which
  // jumps to zero at the reset.
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : overflow_sync
    pru_sync #(
      .STAGES (3)
    ) u_sync (
      .clk   (clk_fab),
      .rst_n (rst_fab_n),
      .d     (ovf_gray[bit_index]),
      .q     (overflow_gray_fab[bit_index])
    );
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      overflow_count[bit_index] = ^(overflow_gray_fab >> bit_index);
    end
  end

  // READ DATA
  always_comb begin
    read_word = '0;
    case (index_q)
      REG_ID:           read_word = ID_VALUE;
      REG_CTRL:         read_word[1:0] = {corr_bypass_q, cfg_q[CFG_ACQUIRE]};
      REG_GATES:        read_word[8:0] = cfg_q[CFG_GATES_LSB +: 9];
      REG_GATE_DELAY:   read_word[11:0] = cfg_q[CFG_DELAY_LSB +: 12];
      REG_GATE_SPACING: read_word[7:0] = cfg_q[CFG_SPACING_LSB +: 8];
      REG_K1:           read_word[15:0] = cfg_q[CFG_K1_LSB +: 16];
      REG_K2:           read_word[15:0] = cfg_q[CFG_K2_LSB +: 16];
      REG_STATUS:       read_word[2:0] = {rx_reset_fab, core_reset_fab, cfg_busy};
      REG_RX_OVERFLOW:  read_word[15:0] = rx_reset_fab ? 16'h0000 : overflow_count;
      REG_MO_DROP:      read_word[15:0] = status_q[STATUS_MO_DROP_LSB +: 16];
      REG_GATE_EXCESS:  read_word[15:0] = status_q[STATUS_GATE_EXCESS_LSB +: 16];
      REG_PULSE_ERROR:  read_word[15:0] = status_q[STATUS_PULSE_ERROR_LSB +: 16];
      REG_TRACK_X1:     read_word = status_q[STATUS_X1_LSB +: 32];
      REG_TRACK_X2:     read_word = status_q[STATUS_X2_LSB +: 32];
      REG_DWELL:        read_word[23:0] = {status_q[STATUS_DWELL_PULSES_LSB +: 8], status_q[STATUS_DWELL_COUNT_LSB +: 16]};
      default:          ;
    endcase
  end

  assign status_hidden = !status_valid_q && index_q >= REG_MO_DROP;
  assign ahb_hrdata = read_q && !status_hidden ? read_word : 32'h0000_0000;

endmodule
