// Dequantizer with the residual table, the E4M3 adders and the weight-bus data register.
module wdec_dequantizer
  import wdec_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                            clk,
  input  logic                            reset,

  // RESIDUAL TABLE WRITE
  input  logic                            residual_write,
  input  logic [3:0]                      residual_address,
  input  logic [WORD_BITS-1:0]            residual_word,

  // LAUNCHED BEAT
  input  logic                            launch,
  input  logic [LANES-1:0][WORD_BITS-1:0] vectors,
  input  logic [3:0]                      group_residual,
  input  logic [7:0]                      group_scale,

  output logic                            beat_load,
  output logic [WORD_BITS*LANES+7:0]      wt_data,
  output logic                            busy
);

  logic [RESIDUALS-1:0][WORD_BITS-1:0] residual_table;
  logic [LANES-1:0][WORD_BITS-1:0]     aligned_vectors;
  logic [WORD_BITS-1:0]                aligned_residual;
  logic [7:0]                          aligned_scale;
  logic                                aligned_valid;
  logic [7:0]                          add_scale;

  // RESIDUAL TABLE
  always_ff @(posedge clk) begin
    if (residual_write) begin
      residual_table[residual_address] <= residual_word;
    end
  end

  // ALIGNED BEAT
  // Loaded on every edge. The edge of a launch captures the launched beat, whose
  // group is still the current one.
  always_ff @(posedge clk) begin
    aligned_vectors <= vectors;
    aligned_residual <= residual_table[group_residual];
    aligned_scale <= group_scale;
  end

  // WEIGHT ADDERS
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    for (genvar element = 0; element < ELEMENTS; element++) begin : gen_element
      wdec_e4m3_adder u_adder (
        .clk  (clk),
        .load (beat_load),
        .a    (aligned_vectors[lane][8*element +: 8]),
        .b    (aligned_residual[8*element +: 8]),
        .sum  (wt_data[WORD_BITS*lane + 8*element +: 8])
      );
    end
  end

  // VALID AND SCALE
  always_ff @(posedge clk) begin
    if (reset) begin
      aligned_valid <= 1'b0;
      beat_load <= 1'b0;
    end else begin
      aligned_valid <= launch;
      beat_load <= aligned_valid;
    end
  end

  always_ff @(posedge clk) begin
    add_scale <= aligned_scale;
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      wt_data[WORD_BITS*LANES +: 8] <= add_scale;
    end
  end

  assign busy = aligned_valid | beat_load;

endmodule
