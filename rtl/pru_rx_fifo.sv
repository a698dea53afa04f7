// Receive FIFO from clk_rx to clk_core with the last-burst-sample tag.
module pru_rx_fifo (
  input  logic        clk_rx,
  input  logic        rst_rx_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic [13:0] rx_h_i,
  input  logic [13:0] rx_h_q,
  input  logic [13:0] rx_v_i,
  input  logic [13:0] rx_v_q,
  input  logic        rx_valid,
  input  logic        rx_burst,
  input  logic        rx_dwell,
  output logic [15:0] ovf_gray,
  output logic        rx_resetting,
  input  logic        rd_en,
  output logic        rd_valid,
  output logic [58:0] rd_data,
  output logic        fifo_clear
);

  localparam int DEPTH = 16;
  localparam int POINTER_WIDTH = 5;
  localparam int ENTRY_WIDTH = 59;
  localparam logic [POINTER_WIDTH-1:0] FULL_GRAY = 5'b11000;  // write Gray pointer one lap ahead

  // RECEIVE SIDE
  logic        rx_resetting_q;
  logic        rx_clear;
  logic [55:0] port_data_q;
  logic        port_dwell_q;
  logic        port_valid_q;
  logic        port_burst_q;
  logic        stage_gclk;
  logic [55:0] stage_data_q;
  logic        stage_dwell_q;
  logic        stage_valid_q;
  logic        stage_burst_q;
  logic        stage_load;
  logic        write_request;
  logic        write_last;
  logic        accept;
  logic        full;
  logic        write;
  logic        overflow;
  logic [ENTRY_WIDTH-1:0] write_word;
  logic [POINTER_WIDTH-1:0] wr_bin_q;
  logic [POINTER_WIDTH-1:0] wr_bin_next;
  logic [POINTER_WIDTH-1:0] wr_gray_q;
  logic [POINTER_WIDTH-1:0] rd_gray_rx;
  logic [15:0] overflow_count_q;
  logic [15:0] overflow_count_next;
  logic [15:0] ovf_gray_q;

  // CORE SIDE
  logic        core_resetting_q;
  logic [POINTER_WIDTH-1:0] wr_gray_core;
  logic [POINTER_WIDTH-1:0] rd_bin_q;
  logic [POINTER_WIDTH-1:0] rd_bin_next;
  logic [POINTER_WIDTH-1:0] rd_gray_q;
  logic        pop;
  logic [ENTRY_WIDTH-1:0] entry_word [DEPTH];

  // RESET STATES
  // Each side takes the other's reset state through a synchronizer as a synchronous clear.
  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      rx_resetting_q <= 1'b1;
    end else begin
      rx_resetting_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_resetting_q <= 1'b1;
    end else begin
      core_resetting_q <= 1'b0;
    end
  end

  // This synchronizer has no reset and follows the core through a receive reset, so that the receive side knows the
  // core's state at its own release and takes samples from the third clk_rx edge after it.
  pru_sync #(
    .STAGES (2)
  ) u_core_reset_sync (
    .clk   (clk_rx),
    .rst_n (1'b1),
    .d     (core_resetting_q),
    .q     (rx_clear)
  );

  // The core side starts cleared and waits until it has seen the receive side out of reset.
  pru_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_rx_reset_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rx_resetting_q),
    .q     (fifo_clear)
  );

  assign rx_resetting = rx_resetting_q;

  // PORT REGISTER
  always_ff @(posedge clk_rx) begin
    port_data_q <= {rx_v_q, rx_v_i, rx_h_q, rx_h_i};
    port_dwell_q <= rx_dwell;
  end

  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      port_valid_q <= 1'b0;
      port_burst_q <= 1'b0;
    end else begin
      port_valid_q <= rx_valid;
      port_burst_q <= rx_burst;
    end
  end

  // BURST HOLD AND GATE STAGE
  // A burst sample waits here until the next burst sample or until rx_burst is seen low, which sets its tag.
  // A gate sample always leaves at the next edge.
  assign write_request = stage_valid_q && (!stage_burst_q || port_valid_q || !port_burst_q);
  assign write_last = stage_valid_q && stage_burst_q && !port_burst_q;
  assign stage_load = port_valid_q && !rx_clear;

  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      stage_valid_q <= 1'b0;
      stage_burst_q <= 1'b0;
    end else begin
      stage_valid_q <= !rx_clear && (port_valid_q || (stage_valid_q && !write_request));
      if (stage_load) begin
        stage_burst_q <= port_burst_q;
      end
    end
  end

  pru_clock_gate u_stage_clock_gate (
    .clk     (clk_rx),
    .enable  (stage_load),
    .scan_en (scan_en),
    .gclk    (stage_gclk)
  );

  always_ff @(posedge stage_gclk) begin
    stage_data_q <= port_data_q;
    stage_dwell_q <= port_dwell_q;
  end

  // WRITE AND OVERFLOW
  assign full = wr_gray_q == (rd_gray_rx ^ FULL_GRAY);
  assign accept = write_request && !rx_clear;
  assign write = accept && !full;
  assign overflow = accept && full;
  assign write_word = {write_last, stage_dwell_q, stage_burst_q, stage_data_q};

  assign wr_bin_next = wr_bin_q + 1'b1;

  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      wr_bin_q <= '0;
      wr_gray_q <= '0;
    end else if (rx_clear) begin
      wr_bin_q <= '0;
      wr_gray_q <= '0;
    end else if (write) begin
      wr_bin_q <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  assign overflow_count_next = overflow_count_q + 1'b1;

  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      overflow_count_q <= '0;
      ovf_gray_q <= '0;
    end else if (overflow && overflow_count_q != 16'hFFFF) begin
      overflow_count_q <= overflow_count_next;
      ovf_gray_q <= overflow_count_next ^ (overflow_count_next >> 1);
    end
  end

  assign ovf_gray = ovf_gray_q;

  // STORAGE
  for (genvar entry = 0; entry < DEPTH; entry++) begin : storage
    logic gclk;
    logic [ENTRY_WIDTH-1:0] word_q;

    pru_clock_gate u_clock_gate (
      .clk     (clk_rx),
      .enable  (write && wr_bin_q[3:0] == 4'(entry)),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      word_q <= write_word;
    end

    assign entry_word[entry] = word_q;
  end

  // READ POINTER INTO CLK_RX
  // Three stages against the two of the reset synchronizers, so that a pointer cleared by a reset arrives no earlier
  // than the clear that stops the side reading it.
  for (genvar bit_index = 0; bit_index < POINTER_WIDTH; bit_index++) begin : rd_gray_sync
    pru_sync #(
      .STAGES (3)
    ) u_sync (
      .clk   (clk_rx),
      .rst_n (rst_rx_n),
      .d     (rd_gray_q[bit_index]),
      .q     (rd_gray_rx[bit_index])
    );
  end

  // WRITE POINTER INTO CLK_CORE
  for (genvar bit_index = 0; bit_index < POINTER_WIDTH; bit_index++) begin : wr_gray_sync
    pru_sync #(
      .STAGES (3)
    ) u_sync (
      .clk   (clk_core),
      .rst_n (rst_core_n),
      .d     (wr_gray_q[bit_index]),
      .q     (wr_gray_core[bit_index])
    );
  end

  // READ
  assign rd_valid = !fifo_clear && rd_gray_q != wr_gray_core;
  assign pop = rd_en && rd_valid;
  assign rd_bin_next = rd_bin_q + 1'b1;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rd_bin_q <= '0;
      rd_gray_q <= '0;
    end else if (fifo_clear) begin
      rd_bin_q <= '0;
      rd_gray_q <= '0;
    end else if (pop) begin
      rd_bin_q <= rd_bin_next;
      rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // The head entry is masked outside rd_valid, so that no core register can take a word that is being written.
  assign rd_data = {ENTRY_WIDTH{rd_valid}} & entry_word[rd_bin_q[3:0]];

endmodule
