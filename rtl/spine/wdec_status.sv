// Core-side status counters of the slices and of the stream.
module wdec_status
  import wdec_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,
  input  logic              layer_end,
  input  logic [SLICES-1:0] stat_beat,
  input  logic [SLICES-1:0] stat_stall,
  output logic [31:0]       layers_gray,
  output logic [31:0]       beats_gray [SLICES],
  output logic [31:0]       stalls_gray [SLICES]
);

  wdec_gray_counter u_layers_counter (
    .clk       (clk),
    .reset_n   (reset_n),
    .increment (layer_end),
    .gray      (layers_gray)
  );

  for (genvar slice = 0; slice < SLICES; slice++) begin : slice_counters
    wdec_gray_counter u_beats_counter (
      .clk       (clk),
      .reset_n   (reset_n),
      .increment (stat_beat[slice]),
      .gray      (beats_gray[slice])
    );

    wdec_gray_counter u_stalls_counter (
      .clk       (clk),
      .reset_n   (reset_n),
      .increment (stat_stall[slice]),
      .gray      (stalls_gray[slice])
    );
  end

endmodule
