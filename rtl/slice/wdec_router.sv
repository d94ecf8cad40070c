// Router that steers link words by tag and opens and closes layers.
module wdec_router
  import wdec_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  reset,

  // LINK WORD
  input  logic                  word_valid,
  input  logic [WORD_BITS-1:0]  word_data,
  input  logic [TAG_BITS-1:0]   word_tag,
  output logic                  word_taken,

  // LANES AND GROUPS
  input  logic [LANES-1:0]      lane_done,
  input  logic [LANES-1:0]      lane_room,
  output logic [LANES-1:0]      lane_push,
  input  logic                  group_room,
  output logic                  group_push,

  // SETUP WRITES
  output logic                  codebook_write,
  output logic [7:0]            codebook_address,
  output logic [WORD_BITS-1:0]  codebook_data,
  output logic                  residual_write,
  output logic [3:0]            residual_address,
  output logic                  code_write,

  // LAYER
  input  logic                  quiet,
  input  logic                  frozen,
  input  logic                  layer_short,
  output logic                  layer_start,
  output logic [7:0]            layer_group_beats_m1,

  // ERRORS
  output logic                  unknown_tag,
  output logic                  order_error,
  output logic                  truncated
);

  logic [LANES-1:0] is_lane;
  logic             is_group;
  logic             is_residual;
  logic             is_header;
  logic             is_codebook;
  logic             is_code;
  logic             is_empty;
  logic             is_setup_word;
  logic             lane_taken;
  logic             accepted;
  logic             blocked;
  logic             stuck;
  logic             blocked_waiting;
  logic             frozen_seen;
  logic             setup;            // code-table, codebook and residual words accepted
  logic             header_waiting;
  logic             quiet_seen;
  logic [7:0]       codebook_next;

  // TAG DECODE
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_tag
    assign is_lane[lane] = word_tag == TAG_LANE0 + TAG_BITS'(lane);
  end

  assign is_group = word_tag == TAG_GROUP;
  assign is_residual = word_tag == TAG_RESIDUAL;
  assign is_header = word_tag == TAG_HEADER;
  assign is_codebook = word_tag == TAG_CODEBOOK;
  assign is_code = word_tag == TAG_CODE;
  assign is_empty = word_tag == TAG_EMPTY;
  assign is_setup_word = is_residual | is_codebook | is_code;

  // STEERING
  assign lane_push = {LANES{word_valid}} & is_lane & ~lane_done & lane_room;
  assign lane_taken = word_valid & (|(is_lane & (lane_done | lane_room)));
  assign group_push = word_valid & is_group & group_room;

  always_comb begin
    accepted = 1'b0;
    if (word_valid) begin
      if (|is_lane) begin
        accepted = lane_taken;
      end else if (is_group) begin
        accepted = group_room;
      end else if (is_header) begin
        accepted = layer_start;
      end else begin
        accepted = 1'b1;
      end
    end
  end

  // STUCK WORDS
  // A lane or group word that cannot enter while nothing else in the slice can move
  // would wait forever, because a complete stream never blocks that way. It is
  // dropped, so that the next header can still end the truncated layer.
  assign blocked = word_valid & ~accepted & ~is_header;
  assign stuck = blocked & blocked_waiting & frozen_seen;
  assign word_taken = accepted | stuck;

  always_ff @(posedge clk) begin
    if (reset) begin
      blocked_waiting <= 1'b0;
      frozen_seen <= 1'b0;
    end else begin
      blocked_waiting <= blocked & ~stuck;
      frozen_seen <= frozen;
    end
  end

  assign unknown_tag = word_valid & ~(|is_lane) & ~is_group & ~is_header & ~is_setup_word & ~is_empty;
  assign order_error = word_valid & is_setup_word & ~setup;

  // LAYER SEQUENCE
  // The drain state is sampled one cycle late, so a header only starts the layer
  // once it has stood at the head for a cycle in which nothing else was routed.
  assign layer_start = word_valid & is_header & header_waiting & quiet_seen;
  assign truncated = layer_start & layer_short;

  always_ff @(posedge clk) begin
    if (reset) begin
      header_waiting <= 1'b0;
      quiet_seen <= 1'b0;
    end else begin
      header_waiting <= word_valid & is_header & ~layer_start;
      quiet_seen <= quiet;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      setup <= 1'b1;
      layer_group_beats_m1 <= 8'd0;
    end else if (layer_start) begin
      setup <= 1'b1;
      layer_group_beats_m1 <= word_data[31:24];
    end else if (lane_taken | group_push) begin
      setup <= 1'b0;
    end
  end

  // SETUP WRITES
  assign residual_write = word_valid & is_residual & setup;
  assign code_write = word_valid & is_code & setup;

  always_ff @(posedge clk) begin
    if (reset | layer_start) begin
      residual_address <= 4'd0;
    end else if (residual_write) begin
      residual_address <= residual_address + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      codebook_write <= 1'b0;
      codebook_next <= 8'd0;
    end else begin
      codebook_write <= word_valid & is_codebook & setup;
      if (layer_start) begin
        codebook_next <= 8'd0;
      end else if (word_valid & is_codebook & setup) begin
        codebook_next <= codebook_next + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid & is_codebook & setup) begin
      codebook_address <= codebook_next;
      codebook_data <= word_data;
    end
  end

endmodule
