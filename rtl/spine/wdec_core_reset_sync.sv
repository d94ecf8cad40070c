// Core reset synchronizer: asserted asynchronously, released on the core
// clock after STAGES edges. COPIES more flops repeat the last stage with the
// same clock, input and asynchronous clear, so each equals reset_n at every
// edge. Each interface that the core reset gates at the block's edge takes a
// copy of its own, which the layout places beside its ports, since one flop
// beside the PLL cannot reach both ends of the die within an output budget.
module wdec_core_reset_sync #(
  parameter int STAGES = 4,
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              async_reset_n,
  output logic              reset_n,
  output logic [COPIES-1:0] reset_n_copies
);

  logic [STAGES-1:0] stages;
  logic [COPIES-1:0] copies;

  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      stages <= '0;
      copies <= '0;
    end else begin
      stages <= {stages[STAGES-2:0], 1'b1};
      copies <= {COPIES{stages[STAGES-2]}};
    end
  end

  assign reset_n = stages[STAGES-1];
  assign reset_n_copies = copies;

endmodule
