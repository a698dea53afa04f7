// Reset synchronizer: asserts at once, releases on the clock, bypassed in test mode.
module pru_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // In test mode the port reset drives the domain directly, so that scan controls it.
  assign rst_out_n = test_mode ? rst_in_n : sync_q;

endmodule
