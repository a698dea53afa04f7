// One 512 x 32 SRAM macro with strong drivers on its address and mask pins.
module pru_sram (
  input  logic        clk,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  // The pins allow 0.04 ns of transition, which a clkinv_16 placed beside the pin meets, so each driver takes the
  // complement of its signal.
  logic [8:0]  addr0_n;
  logic [8:0]  addr1_n;
  logic [3:0]  wmask0_n;
  logic [8:0]  macro_addr0;
  logic [8:0]  macro_addr1;
  logic [3:0]  macro_wmask0;
  logic [31:0] unused_dout0;

  assign addr0_n = ~addr0;
  assign addr1_n = ~addr1;
  assign wmask0_n = ~wmask0;

  // WRITE ADDRESS DRIVERS
  sky130_fd_sc_hd__clkinv_16 u_addr0_drv_0 (.A (addr0_n[0]), .Y (macro_addr0[0]));
  sky130_fd_sc_hd__clkinv_16 u_addr0_drv_1 (.A (addr0_n[1]), .Y (macro_addr0[1]));
  sky130_fd_sc_hd__clkinv_16 u_addr0_drv_2 (.A (addr0_n[2]), .Y (macro_addr0[2]));
  sky130_fd_sc_hd__clkinv_16 u_addr0_drv_3 (.A (addr0_n[3]), .Y (macro_addr0[3]));
  sky130_fd_sc_hd__clkinv_16 u_addr0_drv_4 (.A (addr0_n[4]), .Y (macro_addr0[4]));
  sky130_fd_sc_hd__clkinv_16 u_addr0_drv_5 (.A (addr0_n[5]), .Y (macro_addr0[5]));
  sky130_fd_sc_hd__clkinv_16 u_addr0_drv_6 (.A (addr0_n[6]), .Y (macro_addr0[6]));
  sky130_fd_sc_hd__clkinv_16 u_addr0_drv_7 (.A (addr0_n[7]), .Y (macro_addr0[7]));
  sky130_fd_sc_hd__clkinv_16 u_addr0_drv_8 (.A (addr0_n[8]), .Y (macro_addr0[8]));

  // READ ADDRESS DRIVERS
  sky130_fd_sc_hd__clkinv_16 u_addr1_drv_0 (.A (addr1_n[0]), .Y (macro_addr1[0]));
  sky130_fd_sc_hd__clkinv_16 u_addr1_drv_1 (.A (addr1_n[1]), .Y (macro_addr1[1]));
  sky130_fd_sc_hd__clkinv_16 u_addr1_drv_2 (.A (addr1_n[2]), .Y (macro_addr1[2]));
  sky130_fd_sc_hd__clkinv_16 u_addr1_drv_3 (.A (addr1_n[3]), .Y (macro_addr1[3]));
  sky130_fd_sc_hd__clkinv_16 u_addr1_drv_4 (.A (addr1_n[4]), .Y (macro_addr1[4]));
  sky130_fd_sc_hd__clkinv_16 u_addr1_drv_5 (.A (addr1_n[5]), .Y (macro_addr1[5]));
  sky130_fd_sc_hd__clkinv_16 u_addr1_drv_6 (.A (addr1_n[6]), .Y (macro_addr1[6]));
  sky130_fd_sc_hd__clkinv_16 u_addr1_drv_7 (.A (addr1_n[7]), .Y (macro_addr1[7]));
  sky130_fd_sc_hd__clkinv_16 u_addr1_drv_8 (.A (addr1_n[8]), .Y (macro_addr1[8]));

  // WRITE MASK DRIVERS
  sky130_fd_sc_hd__clkinv_16 u_wmask0_drv_0 (.A (wmask0_n[0]), .Y (macro_wmask0[0]));
  sky130_fd_sc_hd__clkinv_16 u_wmask0_drv_1 (.A (wmask0_n[1]), .Y (macro_wmask0[1]));
  sky130_fd_sc_hd__clkinv_16 u_wmask0_drv_2 (.A (wmask0_n[2]), .Y (macro_wmask0[2]));
  sky130_fd_sc_hd__clkinv_16 u_wmask0_drv_3 (.A (wmask0_n[3]), .Y (macro_wmask0[3]));

  // MACRO
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (macro_wmask0),
    .addr0  (macro_addr0),
    .din0   (din0),
    .dout0  (unused_dout0),
    .clk1   (clk),
    .csb1   (csb1),
    .addr1  (macro_addr1),
    .dout1  (dout1)
  );

endmodule
