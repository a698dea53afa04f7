// Multi-flop synchronizer for one signal entering a clock domain.
module pru_sync #(
  parameter int STAGES = 2,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic meta_q;
  logic [STAGES-2:0] sync_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_q <= RESET_VALUE;
    end else begin
      meta_q <= d;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_q <= {(STAGES-1){RESET_VALUE}};
    end else begin
      sync_q <= (STAGES-1)'({sync_q, meta_q});
    end
  end

  assign q = sync_q[STAGES-2];

endmodule
