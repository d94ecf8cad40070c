// Reset synchronizer: asserted asynchronously, released on the clock.
module wdec_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic async_reset_n,
  output logic reset_n
);

  logic [STAGES-1:0] stages;

  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      stages <= '0;
    end else begin
      stages <= {stages[STAGES-2:0], 1'b1};
    end
  end

  assign reset_n = stages[STAGES-1];

endmodule
