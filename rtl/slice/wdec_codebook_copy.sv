// Codebook copy with its two parity banks, their scheduler and the reorder buffers of two lanes.
module wdec_codebook_copy
  import wdec_pkg::*;
#(
  parameter int DEPTH = 12
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      layer_start,

  // CODEBOOK WRITE
  input  logic                      codebook_write,
  input  logic [7:0]                codebook_address,
  input  logic [WORD_BITS-1:0]      codebook_data,

  // DECODERS OF LANES A AND B
  input  logic [1:0]                alloc,
  input  logic [1:0][7:0]           alloc_index,
  output logic [1:0]                slot_room,

  // ALIGNMENT
  input  logic                      launch,
  input  logic [DEPTH-1:0]          head,
  input  logic [DEPTH-1:0]          after_head,
  output logic [1:0]                head_ready,
  output logic [1:0][WORD_BITS-1:0] head_data,
  output logic [1:0]                outstanding,
  output logic [1:0]                occupied,

  output logic                      stall
);

  logic [1:0][DEPTH-1:0]      pending;
  logic [1:0][DEPTH-1:0][7:0] slot_index;
  logic [1:0][DEPTH-1:0]      issue;
  logic [DEPTH-1:0]           fill_even_a;
  logic [DEPTH-1:0]           fill_even_b;
  logic [DEPTH-1:0]           fill_odd_a;
  logic [DEPTH-1:0]           fill_odd_b;
  logic                       read_even;
  logic                       read_odd;
  logic [6:0]                 even_address;
  logic [6:0]                 odd_address;
  logic                       write_even;
  logic                       write_odd;
  logic [WORD_BITS-1:0]       even_data;
  logic [WORD_BITS-1:0]       odd_data;

  // SCHEDULER
  wdec_scheduler #(
    .DEPTH (DEPTH)
  ) u_scheduler (
    .clk          (clk),
    .reset        (reset),
    .layer_start  (layer_start),
    .hold         (codebook_write),
    .pending_a    (pending[0]),
    .index_a      (slot_index[0]),
    .pending_b    (pending[1]),
    .index_b      (slot_index[1]),
    .after_head   (after_head),
    .issue_a      (issue[0]),
    .issue_b      (issue[1]),
    .read_even    (read_even),
    .even_address (even_address),
    .read_odd     (read_odd),
    .odd_address  (odd_address),
    .fill_even_a  (fill_even_a),
    .fill_even_b  (fill_even_b),
    .fill_odd_a   (fill_odd_a),
    .fill_odd_b   (fill_odd_b),
    .stall        (stall)
  );

  // PARITY BANKS
  // Codebook writes come only in a layer's setup, when no index is waiting, so they
  // take the bank pins without arbitration and the scheduler holds off meanwhile.
  assign write_even = codebook_write & ~codebook_address[0];
  assign write_odd = codebook_write & codebook_address[0];

  wdec_sram_128x64 u_bank_even (
    .clk        (clk),
    .enable     (read_even | write_even),
    .write      (write_even),
    .address    (codebook_write ? codebook_address[7:1] : even_address),
    .write_data (codebook_data),
    .read_data  (even_data)
  );

  wdec_sram_128x64 u_bank_odd (
    .clk        (clk),
    .enable     (read_odd | write_odd),
    .write      (write_odd),
    .address    (codebook_write ? codebook_address[7:1] : odd_address),
    .write_data (codebook_data),
    .read_data  (odd_data)
  );

  // REORDER BUFFERS
  wdec_reorder #(
    .DEPTH (DEPTH)
  ) u_reorder_a (
    .clk         (clk),
    .reset       (reset),
    .layer_start (layer_start),
    .alloc       (alloc[0]),
    .alloc_index (alloc_index[0]),
    .slot_room   (slot_room[0]),
    .pending     (pending[0]),
    .slot_index  (slot_index[0]),
    .issue       (issue[0]),
    .fill_even   (fill_even_a),
    .fill_odd    (fill_odd_a),
    .even_data   (even_data),
    .odd_data    (odd_data),
    .launch      (launch),
    .head        (head),
    .head_ready  (head_ready[0]),
    .head_data   (head_data[0]),
    .outstanding (outstanding[0]),
    .occupied    (occupied[0])
  );

  wdec_reorder #(
    .DEPTH (DEPTH)
  ) u_reorder_b (
    .clk         (clk),
    .reset       (reset),
    .layer_start (layer_start),
    .alloc       (alloc[1]),
    .alloc_index (alloc_index[1]),
    .slot_room   (slot_room[1]),
    .pending     (pending[1]),
    .slot_index  (slot_index[1]),
    .issue       (issue[1]),
    .fill_even   (fill_even_b),
    .fill_odd    (fill_odd_b),
    .even_data   (even_data),
    .odd_data    (odd_data),
    .launch      (launch),
    .head        (head),
    .head_ready  (head_ready[1]),
    .head_data   (head_data[1]),
    .outstanding (outstanding[1]),
    .occupied    (occupied[1])
  );

endmodule
