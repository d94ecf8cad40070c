// Prefix decoder of one lane, with its queued word and 128-bit bit buffer.
module wdec_lane_decoder
  import wdec_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      layer_start,
  input  logic [BEATS_BITS-1:0]     start_beats,
  input  logic                      push,
  input  logic [WORD_BITS-1:0]      word,
  input  logic [MAX_CODE-1:0][15:0] limit,
  input  logic [MAX_CODE-1:0][7:0]  offset,
  input  logic                      slot_room,
  output logic                      word_room,
  output logic                      done,
  output logic                      decode,
  output logic [7:0]                index,
  output logic                      malformed,
  output logic                      busy
);

  logic [WORD_BITS-1:0]      queue_data;
  logic                      queue_full;

  logic [1:0][WORD_BITS-1:0] half;          // bit 0 of a half is the first bit of its word
  logic [1:0]                full;
  logic                      fill_half;
  logic                      refill;
  logic [WORD_BITS-1:0]      refill_word;
  logic [6:0]                pointer;
  logic [BEATS_BITS-1:0]     remaining;

  logic [127:0]              ring;
  logic [141:0]              ring_wrapped;
  logic [MAX_CODE-1:0]       window;
  logic [MAX_CODE-1:0]       peek;
  logic [MAX_CODE-1:0]       match;
  logic [MAX_CODE-1:0]       first;
  logic                      shorter;
  logic                      no_match;
  logic [3:0]                length;
  logic [7:0]                code_value;
  logic [7:0]                code_offset;
  logic                      current;
  logic [MAX_CODE-1:0]       fits;
  logic [MAX_CODE-1:0]       leaves;
  logic                      leaving;
  logic                      decodable;
  logic                      last;

  // QUEUED WORD
  // A word goes straight into the bit buffer when a half is free, else it waits here.
  assign word_room = ~queue_full;
  assign refill = ~done & ~full[fill_half] & (queue_full | push);
  assign refill_word = queue_full ? queue_data : word;

  always_ff @(posedge clk) begin
    if (push) begin
      queue_data <= word;
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      for (int bit_index = 0; bit_index < WORD_BITS; bit_index++) begin
        half[fill_half][bit_index] <= refill_word[WORD_BITS-1-bit_index];
      end
    end
  end

  // PEEK
  // Bits that have not arrived are not masked to zero. Every LIMIT has zeros below
  // its length, so such bits cannot change a length that fits the valid bits, and a
  // length that does not fit waits anyway. This keeps the mask out of the loop.
  assign ring = {half[1], half[0]};
  assign ring_wrapped = {ring[13:0], ring};
  assign window = ring_wrapped[{1'b0, pointer} +: MAX_CODE];

  for (genvar position = 0; position < MAX_CODE; position++) begin : gen_peek
    assign peek[MAX_CODE-1-position] = window[position];
  end

  // LENGTH
  // Only the top bits of a limit take part, and a limit of 0x8000 matches every code.
  for (genvar code = 0; code < MAX_CODE; code++) begin : gen_match
    assign match[code] = limit[code][15] | (peek[14 -: code + 1] < limit[code][14 -: code + 1]);
  end

  always_comb begin
    shorter = 1'b0;
    for (int code = 0; code < MAX_CODE; code++) begin
      first[code] = match[code] & ~shorter;
      shorter = shorter | match[code];
    end
  end

  assign no_match = ~(|match);

  always_comb begin
    length = no_match ? 4'd15 : 4'd0;
    code_value = 8'd0;
    code_offset = 8'd0;
    for (int code = 0; code < MAX_CODE; code++) begin
      if (first[code]) begin
        length = length | 4'(code + 1);
        code_value = code_value | 8'(peek >> (MAX_CODE - 1 - code));
        code_offset = code_offset | offset[code];
      end
    end
  end

  assign index = code_value + code_offset;

  // ADVANCE
  // Whether a code of each length would fit, and whether it would leave the current
  // half, depend on the pointer alone, so the length only picks among them.
  assign current = pointer[6];

  for (genvar code = 0; code < MAX_CODE; code++) begin : gen_fit
    assign fits[code] = full[current] & (full[~current] | ({1'b0, pointer[5:0]} <= 7'(63 - code)));
    assign leaves[code] = {1'b0, pointer[5:0]} >= 7'(63 - code);
  end

  assign decodable = |(first & fits) | (no_match & fits[MAX_CODE-1]);
  assign leaving = |(first & leaves) | (no_match & leaves[MAX_CODE-1]);
  assign decode = ~done & decodable & slot_room;
  assign malformed = decode & no_match;
  assign last = remaining == BEATS_BITS'(1);
  assign busy = ~done & ((~full[fill_half] & queue_full) | (decodable & slot_room));

  always_ff @(posedge clk) begin
    if (reset | layer_start) begin
      done <= reset | (start_beats == '0);
      remaining <= reset ? '0 : start_beats;
      full <= 2'b00;
      fill_half <= 1'b0;
      pointer <= 7'd0;
      queue_full <= 1'b0;
    end else begin
      remaining <= remaining - BEATS_BITS'(decode);
      if (decode & last) begin
        done <= 1'b1;
        full <= 2'b00;
        queue_full <= 1'b0;
      end else begin
        if (decode) begin
          pointer <= pointer + 7'(length);
        end
        if (refill) begin
          full[fill_half] <= 1'b1;
          fill_half <= ~fill_half;
        end
        if (decode & leaving) begin
          full[current] <= 1'b0;
        end
        queue_full <= push ? ~refill : queue_full & ~refill;
      end
    end
  end

endmodule
