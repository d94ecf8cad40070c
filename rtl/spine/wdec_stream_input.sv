// Stream input register at the west edge, a two-entry skid buffer.
module wdec_stream_input
  import wdec_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            tready_reset_n, // equals reset_n

  // STREAM PORT
  input  logic [SLICES*WORD_BITS-1:0]     s_axis_tdata,
  input  logic [SLICES*TAG_BITS-1:0]      s_axis_tuser,
  input  logic                            s_axis_tlast,
  input  logic                            s_axis_tvalid,
  output logic                            s_axis_tready,

  // BEAT TO THE SPLITTER
  output logic                            beat_valid,
  output logic [SLICES*WORD_BITS-1:0]     beat_data,
  output logic [SLICES*TAG_BITS-1:0]      beat_tags,
  output logic                            beat_broadcast,
  input  logic                            beat_take,

  output logic                            layer_end    // one cycle per accepted last beat
);

  logic                        ready;
  logic                        accept;
  logic                        incoming_broadcast;
  logic                        main_free;

  logic                        skid_valid;
  logic [SLICES*WORD_BITS-1:0] skid_data;
  logic [SLICES*TAG_BITS-1:0]  skid_tags;
  logic                        skid_broadcast;

  // Gating with the synchronized reset keeps tready low while the core clock
  // is stopped in reset, when the ready flop itself cannot be cleared. The
  // gate takes its own copy of the core reset, equal to reset_n at every
  // edge, placed beside the port.
  assign s_axis_tready = ready & tready_reset_n;
  assign accept = s_axis_tvalid & ready;

  // BROADCAST DETECT
  always_comb begin
    incoming_broadcast = 1'b1;
    for (int word = 0; word < SLICES; word++) begin
      if (s_axis_tuser[word*TAG_BITS +: TAG_BITS] != TAG_CODEBOOK) begin
        incoming_broadcast = 1'b0;
      end
    end
  end

  assign main_free = !beat_valid || beat_take;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
      layer_end <= 1'b0;
    end else begin
      if (main_free) begin
        beat_valid <= skid_valid || accept;
        skid_valid <= 1'b0;
        ready <= 1'b1;
      end else if (accept) begin
        skid_valid <= 1'b1;
        ready <= 1'b0;
      end
      layer_end <= accept && s_axis_tlast;
    end
  end

  // MAIN ENTRY
  always_ff @(posedge clk) begin
    if (main_free) begin
      if (skid_valid) begin
        beat_data <= skid_data;
        beat_tags <= skid_tags;
        beat_broadcast <= skid_broadcast;
      end else begin
        beat_data <= s_axis_tdata;
        beat_tags <= s_axis_tuser;
        beat_broadcast <= incoming_broadcast;
      end
    end
  end

  // SKID ENTRY
  // The empty skid entry loads on every cycle that the main entry is held,
  // so tvalid does not reach the enables of its 545 flops.
  always_ff @(posedge clk) begin
    if (!main_free && ready) begin
      skid_data <= s_axis_tdata;
      skid_tags <= s_axis_tuser;
      skid_broadcast <= incoming_broadcast;
    end
  end

endmodule
