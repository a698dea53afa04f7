// Function of the kit's latch-based clock gate, for the formal tools, which cannot read its simulation model.
module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable_latch;

endmodule
