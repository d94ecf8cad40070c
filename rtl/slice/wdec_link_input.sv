// Link input register, a two-entry skid buffer behind a registered ready.
module wdec_link_input
  import wdec_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,       // port reset, holds lnk_ready low
  input  logic                 reset,
  input  logic [WORD_BITS-1:0] lnk_data,
  input  logic [TAG_BITS-1:0]  lnk_tag,
  input  logic                 lnk_valid,
  output logic                 lnk_ready,
  output logic                 word_valid,
  output logic [WORD_BITS-1:0] word_data,
  output logic [TAG_BITS-1:0]  word_tag,
  input  logic                 word_taken
);

  logic [1:0][WORD_BITS-1:0] entry_data;
  logic [1:0][TAG_BITS-1:0]  entry_tag;
  logic                      read_slot;
  logic                      write_slot;
  logic [1:0]                count;
  logic [1:0]                count_next;
  logic                      push;

  assign push = lnk_valid & lnk_ready;
  assign count_next = count + {1'b0, push} - {1'b0, word_taken};

  assign word_valid = count != 2'd0;
  assign word_data = entry_data[read_slot];
  assign word_tag = entry_tag[read_slot];

  // ENTRIES
  // The free entry loads on ready alone, as the edge station does, so lnk_valid
  // reaches only the count and the pointer. A word without valid is never counted.
  always_ff @(posedge clk) begin
    if (lnk_ready) begin
      entry_data[write_slot] <= lnk_data;
      entry_tag[write_slot] <= lnk_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_slot <= 1'b0;
      write_slot <= 1'b0;
      count <= 2'd0;
    end else begin
      read_slot <= read_slot ^ word_taken;
      write_slot <= write_slot ^ push;
      count <= count_next;
    end
  end

  // READY
  // Ready falls on the edge that fills the second entry, so a word offered while
  // ready was still high always finds room.
  always_ff @(posedge clk) begin
    lnk_ready <= rst_n & (count_next != 2'd2);
  end

endmodule
