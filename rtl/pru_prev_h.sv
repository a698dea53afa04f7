// Previous pulse's cohered H of every gate, for the lag-1 lanes.
module pru_prev_h
  import pru_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_core_n,
  input  logic                 scan_en,
  input  logic                 rd_en,
  input  logic [8:0]           rd_gate,
  input  logic                 rot_valid,
  input  logic [TAG_WIDTH-1:0] rot_tag,
  input  logic [11:0]          h_i,
  input  logic [11:0]          h_q,
  output logic [11:0]          p_i,
  output logic [11:0]          p_q
);

  // CAPTURE
  // The read address was latched at the edge before the gate's cohered samples, so the word is captured together with
  // them. The capture register has no logic in front, because the word leaves the macro after the falling edge.
  logic        read_pending_q;
  logic        capture_gclk;
  logic [31:0] dout1;
  logic [23:0] previous_q;
  logic [7:0]  unused_top;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_pending_q <= 1'b0;
    end else begin
      read_pending_q <= rd_en;
    end
  end

  pru_clock_gate u_clock_gate (
    .clk     (clk_core),
    .enable  (read_pending_q),
    .scan_en (scan_en),
    .gclk    (capture_gclk)
  );

  always_ff @(posedge capture_gclk) begin
    previous_q <= dout1[23:0];
  end

  assign unused_top = dout1[31:24];

  // Gates at or above the reach of the previous valid pulse pair with zero.
  assign p_i = rot_tag[TAG_LAG] ? previous_q[11:0] : 12'd0;
  assign p_q = rot_tag[TAG_LAG] ? previous_q[23:12] : 12'd0;

  // STORE
  logic write;

  assign write = rot_valid && rot_tag[TAG_WRITE];

  pru_sram u_sram (
    .clk    (clk_core),
    .csb0   (!write),
    .web0   (1'b0),
    .wmask0 (4'b0111),
    .addr0  (rot_tag[TAG_GATE_LSB +: 9]),
    .din0   ({8'd0, h_q, h_i}),
    .csb1   (!rd_en),
    .addr1  (rd_gate),
    .dout1  (dout1)
  );

endmodule
