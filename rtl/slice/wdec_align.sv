// Lane alignment, which launches a beat once every lane holds its next vector.
module wdec_align #(
  parameter int LANES = 4,
  parameter int DEPTH = 12
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             layer_start,
  input  logic [LANES-1:0] head_ready,
  input  logic             group_valid,
  input  logic             credit_ok,
  output logic             launch,
  output logic [DEPTH-1:0] head,         // one-hot, shared by every lane
  output logic [DEPTH-1:0] after_head
);

  logic [DEPTH-1:0] head_next;
  logic [DEPTH-1:0] after_head_next;

  assign launch = (&head_ready) & group_valid & credit_ok;

  // SHARED HEAD
  always_comb begin
    if (reset | layer_start) begin
      head_next = DEPTH'(1);
    end else if (launch) begin
      head_next = {head[DEPTH-2:0], head[DEPTH-1]};
    end else begin
      head_next = head;
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : gen_after_head
    assign after_head_next[slot] = |head_next[slot:0];
  end

  always_ff @(posedge clk) begin
    head <= head_next;
    after_head <= after_head_next;
  end

endmodule
