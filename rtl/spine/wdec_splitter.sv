// Splitter and codebook loader between the stream input and the link FIFOs.
module wdec_splitter
  import wdec_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,

  input  logic                        beat_valid,
  input  logic [SLICES*WORD_BITS-1:0] beat_data,
  input  logic [SLICES*TAG_BITS-1:0]  beat_tags,
  input  logic                        beat_broadcast,
  output logic                        beat_take,

  input  logic [SLICES-1:0]           link_room,
  output logic [SLICES-1:0]           link_write,
  output logic [WORD_BITS-1:0]        link_data [SLICES],
  output logic [TAG_BITS-1:0]         link_tag [SLICES]
);

  logic [SLICES-1:0]    word_present;
  logic                 fire;
  logic [2:0]           broadcast_word;   // next codebook word of a broadcast beat
  logic [WORD_BITS-1:0] broadcast_data;

  // ACCEPT DECISION
  always_comb begin
    for (int link = 0; link < SLICES; link++) begin
      word_present[link] = beat_tags[link*TAG_BITS +: TAG_BITS] != TAG_EMPTY;
    end
  end

  assign fire = beat_valid && ((link_room | ~word_present) == '1);
  assign beat_take = fire && (!beat_broadcast || broadcast_word == 3'(SLICES - 1));

  // LINK WORDS
  // A broadcast beat has eight CODEBOOK tags, so every link gets its own tag
  // in both cases and only the data is steered.
  assign broadcast_data = beat_data[broadcast_word*WORD_BITS +: WORD_BITS];

  always_comb begin
    for (int link = 0; link < SLICES; link++) begin
      link_write[link] = fire && word_present[link];
      link_tag[link] = beat_tags[link*TAG_BITS +: TAG_BITS];
      if (beat_broadcast) begin
        link_data[link] = broadcast_data;
      end else begin
        link_data[link] = beat_data[link*WORD_BITS +: WORD_BITS];
      end
    end
  end

  // BROADCAST SEQUENCE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      broadcast_word <= '0;
    end else if (fire && beat_broadcast) begin
      broadcast_word <= broadcast_word + 3'd1;
    end
  end

endmodule
