// Reorder buffer of one lane, holding its decoded indices in order until their vectors retire.
module wdec_reorder
  import wdec_pkg::*;
#(
  parameter int DEPTH = 12
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           layer_start,

  // DECODER
  input  logic                           alloc,
  input  logic [7:0]                     alloc_index,
  output logic                           slot_room,

  // SCHEDULER AND BANKS
  output logic [DEPTH-1:0]               pending,
  output logic [DEPTH-1:0][7:0]          slot_index,
  input  logic [DEPTH-1:0]               issue,
  input  logic [DEPTH-1:0]               fill_even,
  input  logic [DEPTH-1:0]               fill_odd,
  input  logic [WORD_BITS-1:0]           even_data,
  input  logic [WORD_BITS-1:0]           odd_data,

  // ALIGNMENT
  input  logic                           launch,
  input  logic [DEPTH-1:0]               head,
  output logic                           head_ready,
  output logic [WORD_BITS-1:0]           head_data,
  output logic                           outstanding,
  output logic                           occupied
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]                valid;
  logic [DEPTH-1:0]                issued;
  logic [DEPTH-1:0]                ready;
  logic [DEPTH-1:0][WORD_BITS-1:0] data;
  logic [DEPTH-1:0]                tail;
  logic [COUNT_BITS-1:0]           count;

  assign pending = valid & ~issued;
  assign slot_room = count != COUNT_BITS'(DEPTH);
  assign head_ready = |(head & ready);
  assign outstanding = |(valid & ~ready);
  assign occupied = |valid;

  always_comb begin
    head_data = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      head_data = head_data | (data[slot] & {WORD_BITS{head[slot]}});
    end
  end

  // SLOT STATE
  for (genvar slot = 0; slot < DEPTH; slot++) begin : gen_slot
    always_ff @(posedge clk) begin
      if (reset | layer_start) begin
        valid[slot] <= 1'b0;
        issued[slot] <= 1'b0;
        ready[slot] <= 1'b0;
      end else if (alloc & tail[slot]) begin
        valid[slot] <= 1'b1;
        issued[slot] <= 1'b0;
        ready[slot] <= 1'b0;
      end else if (launch & head[slot]) begin
        valid[slot] <= 1'b0;
        issued[slot] <= 1'b0;
        ready[slot] <= 1'b0;
      end else begin
        issued[slot] <= issued[slot] | issue[slot];
        ready[slot] <= ready[slot] | fill_even[slot] | fill_odd[slot];
      end
    end

    always_ff @(posedge clk) begin
      if (alloc & tail[slot]) begin
        slot_index[slot] <= alloc_index;
      end
    end

    // The bank read lands here directly, so this register is the read register.
    always_ff @(posedge clk) begin
      if (fill_even[slot]) begin
        data[slot] <= even_data;
      end else if (fill_odd[slot]) begin
        data[slot] <= odd_data;
      end
    end
  end

  // TAIL AND COUNT
  always_ff @(posedge clk) begin
    if (reset | layer_start) begin
      tail <= DEPTH'(1);
      count <= '0;
    end else begin
      if (alloc) begin
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      end
      count <= count + COUNT_BITS'(alloc) - COUNT_BITS'(launch);
    end
  end

endmodule
