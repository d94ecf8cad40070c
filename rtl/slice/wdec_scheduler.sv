// Conflict scheduler that issues the oldest even and the oldest odd read of a codebook copy.
module wdec_scheduler #(
  parameter int DEPTH = 12
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  layer_start,
  input  logic                  hold,          // a codebook write owns the banks

  // WINDOWS
  input  logic [DEPTH-1:0]      pending_a,
  input  logic [DEPTH-1:0][7:0] index_a,
  input  logic [DEPTH-1:0]      pending_b,
  input  logic [DEPTH-1:0][7:0] index_b,
  input  logic [DEPTH-1:0]      after_head,    // slot lies at or after the shared head
  output logic [DEPTH-1:0]      issue_a,
  output logic [DEPTH-1:0]      issue_b,

  // BANK READS
  output logic                  read_even,
  output logic [6:0]            even_address,
  output logic                  read_odd,
  output logic [6:0]            odd_address,
  output logic [DEPTH-1:0]      fill_even_a,
  output logic [DEPTH-1:0]      fill_even_b,
  output logic [DEPTH-1:0]      fill_odd_a,
  output logic [DEPTH-1:0]      fill_odd_b,

  output logic                  stall
);

  logic [1:0][DEPTH-1:0] grant_a;
  logic [1:0][DEPTH-1:0] grant_b;
  logic [1:0]            read;
  logic [1:0][6:0]       address;
  logic [1:0]            held;

  // PICK PER BANK
  // All lanes retire together, so slot numbers of both lanes count from one head and
  // the oldest slot with a request of either lane wins. When both lanes request in
  // that slot, the lanes take turns.
  for (genvar parity = 0; parity < 2; parity++) begin : gen_bank
    logic [DEPTH-1:0]     request_a;
    logic [DEPTH-1:0]     request_b;
    logic [DEPTH-1:0]     take_b;
    logic [2*DEPTH-1:0]   order;
    logic [2*DEPTH-1:0]   grant;
    logic [DEPTH-1:0]     slot_grant;
    logic [DEPTH-1:0][6:0] candidate;
    logic                 earlier;
    logic                 b_first;     // lane b wins the next tie

    for (genvar slot = 0; slot < DEPTH; slot++) begin : gen_request
      assign request_a[slot] = pending_a[slot] & (index_a[slot][0] == 1'(parity));
      assign request_b[slot] = pending_b[slot] & (index_b[slot][0] == 1'(parity));
      assign take_b[slot] = request_b[slot] & (~request_a[slot] | b_first);
      assign candidate[slot] = take_b[slot] ? index_b[slot][7:1] : index_a[slot][7:1];
      assign order[slot] = (request_a[slot] | request_b[slot]) & after_head[slot];
      assign order[DEPTH+slot] = (request_a[slot] | request_b[slot]) & ~after_head[slot];
      assign slot_grant[slot] = grant[slot] | grant[DEPTH+slot];
    end

    always_comb begin
      earlier = 1'b0;
      for (int position = 0; position < 2*DEPTH; position++) begin
        grant[position] = order[position] & ~earlier;
        earlier = earlier | order[position];
      end
    end

    always_comb begin
      address[parity] = 7'd0;
      for (int slot = 0; slot < DEPTH; slot++) begin
        address[parity] = address[parity] | (candidate[slot] & {7{slot_grant[slot]}});
      end
    end

    assign grant_a[parity] = slot_grant & ~take_b;
    assign grant_b[parity] = slot_grant & take_b;
    assign read[parity] = ~hold & (|order);
    assign held[parity] = |((request_a & ~grant_a[parity]) | (request_b & ~grant_b[parity]));

    always_ff @(posedge clk) begin
      if (reset | layer_start) begin
        b_first <= 1'b0;
      end else if (~hold & (|(slot_grant & request_a & request_b))) begin
        b_first <= ~b_first;
      end
    end
  end

  assign read_even = read[0];
  assign read_odd = read[1];
  assign even_address = address[0];
  assign odd_address = address[1];
  assign issue_a = {DEPTH{~hold}} & (grant_a[0] | grant_a[1]);
  assign issue_b = {DEPTH{~hold}} & (grant_b[0] | grant_b[1]);

  // Every waiting index that did not get its bank was held back by a conflict.
  assign stall = ~hold & (|held);

  // RETURN SLOTS
  always_ff @(posedge clk) begin
    if (reset | layer_start) begin
      fill_even_a <= '0;
      fill_even_b <= '0;
      fill_odd_a <= '0;
      fill_odd_b <= '0;
    end else begin
      fill_even_a <= {DEPTH{~hold}} & grant_a[0];
      fill_even_b <= {DEPTH{~hold}} & grant_b[0];
      fill_odd_a <= {DEPTH{~hold}} & grant_a[1];
      fill_odd_b <= {DEPTH{~hold}} & grant_b[1];
    end
  end

endmodule
