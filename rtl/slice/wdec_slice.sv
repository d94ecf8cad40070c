// Slice of the weight-stream decoder, from its link to its weight bus.
module wdec_slice
  import wdec_pkg::*;
#(
  parameter int LANES  = 4,      // 2, 4 or 6
  parameter int WINDOW = 8       // scheduler look-ahead beyond the slots in flight
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [WORD_BITS-1:0]         lnk_data,
  input  logic [TAG_BITS-1:0]          lnk_tag,
  input  logic                         lnk_valid,
  output logic                         lnk_ready,

  output logic [WORD_BITS*LANES+7:0]   wt_data,
  output logic                         wt_valid,
  input  logic                         wt_credit,

  output logic                         stat_beat,
  output logic                         stat_stall,
  output logic [ERR_BITS-1:0]          stat_err,

  input  logic                         scan_mode,
  input  logic                         scan_en,
  input  logic [3:0]                   scan_in,
  output logic [3:0]                   scan_out
);

  localparam int COPIES = LANES / 2;
  localparam int DEPTH  = WINDOW + ISSUE_SLOTS;

  logic                            reset;

  logic                            word_valid;
  logic [WORD_BITS-1:0]            word_data;
  logic [TAG_BITS-1:0]             word_tag;
  logic                            word_taken;

  logic [LANES-1:0]                lane_push;
  logic [LANES-1:0]                lane_room;
  logic [LANES-1:0]                lane_done;
  logic [LANES-1:0]                lane_busy;
  logic [LANES-1:0]                lane_malformed;
  logic [LANES-1:0]                decode;
  logic [LANES-1:0][7:0]           index;
  logic [LANES-1:0]                slot_room;
  logic [LANES-1:0]                head_ready;
  logic [LANES-1:0][WORD_BITS-1:0] head_data;
  logic [LANES-1:0]                outstanding;
  logic [LANES-1:0]                occupied;
  logic [COPIES-1:0]               copy_stall;

  logic                            group_push;
  logic                            group_room;
  logic                            group_valid;
  logic [3:0]                      group_residual;
  logic [7:0]                      group_scale;
  logic                            group_coming;
  logic                            group_busy;

  logic                            codebook_write;
  logic [7:0]                      codebook_address;
  logic [WORD_BITS-1:0]            codebook_data;
  logic                            residual_write;
  logic [3:0]                      residual_address;
  logic                            code_write;
  logic [MAX_CODE-1:0][15:0]       limit;
  logic [MAX_CODE-1:0][7:0]        offset;

  logic                            quiet;
  logic                            layer_start;
  logic [7:0]                      layer_group_beats_m1;

  logic                            launch;
  logic                            credit_ok;
  logic [DEPTH-1:0]                head;
  logic [DEPTH-1:0]                after_head;
  logic                            beat_load;
  logic                            dequantizer_busy;

  logic                            unknown_tag;
  logic                            order_error;
  logic                            truncated;
  logic                            credit_overflow;

  // RESET
  // rst_n is registered once here and fanned out as an active-high reset. The port
  // flops of the link, the weight bus and the status take rst_n itself, so they
  // follow the pin without the extra cycle.
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // LINK INPUT AND ROUTER
  wdec_link_input u_link_input (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset      (reset),
    .lnk_data   (lnk_data),
    .lnk_tag    (lnk_tag),
    .lnk_valid  (lnk_valid),
    .lnk_ready  (lnk_ready),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_tag   (word_tag),
    .word_taken (word_taken)
  );

  wdec_router #(
    .LANES (LANES)
  ) u_router (
    .clk                  (clk),
    .reset                (reset),
    .word_valid           (word_valid),
    .word_data            (word_data),
    .word_tag             (word_tag),
    .word_taken           (word_taken),
    .lane_done            (lane_done),
    .lane_room            (lane_room),
    .lane_push            (lane_push),
    .group_room           (group_room),
    .group_push           (group_push),
    .codebook_write       (codebook_write),
    .codebook_address     (codebook_address),
    .codebook_data        (codebook_data),
    .residual_write       (residual_write),
    .residual_address     (residual_address),
    .code_write           (code_write),
    .quiet                (quiet),
    .frozen               (quiet & ~group_busy),
    .layer_short          (~(&lane_done) | (|occupied)),
    .layer_start          (layer_start),
    .layer_group_beats_m1 (layer_group_beats_m1),
    .unknown_tag          (unknown_tag),
    .order_error          (order_error),
    .truncated            (truncated)
  );

  // A header may start the next layer once nothing can move. Every lane is then done,
  // starved or blocked, every index is read, and no beat that can complete is left.
  // The layer fell short if a lane is not done or a decoded index was not sent.
  assign quiet = ~(|lane_busy) & ~(|outstanding) & ~((&head_ready) & group_coming) & ~dequantizer_busy;

  // PREFIX DECODERS
  wdec_code_table u_code_table (
    .clk         (clk),
    .reset       (reset),
    .layer_start (layer_start),
    .write       (code_write),
    .entry       (word_data[27:0]),
    .limit       (limit),
    .offset      (offset)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    wdec_lane_decoder u_decoder (
      .clk         (clk),
      .reset       (reset),
      .layer_start (layer_start),
      .start_beats (word_data[BEATS_BITS-1:0]),
      .push        (lane_push[lane]),
      .word        (word_data),
      .limit       (limit),
      .offset      (offset),
      .slot_room   (slot_room[lane]),
      .word_room   (lane_room[lane]),
      .done        (lane_done[lane]),
      .decode      (decode[lane]),
      .index       (index[lane]),
      .malformed   (lane_malformed[lane]),
      .busy        (lane_busy[lane])
    );
  end

  // CODEBOOK COPIES
  for (genvar copy = 0; copy < COPIES; copy++) begin : gen_copy
    wdec_codebook_copy #(
      .DEPTH (DEPTH)
    ) u_copy (
      .clk              (clk),
      .reset            (reset),
      .layer_start      (layer_start),
      .codebook_write   (codebook_write),
      .codebook_address (codebook_address),
      .codebook_data    (codebook_data),
      .alloc            (decode[2*copy +: 2]),
      .alloc_index      (index[2*copy +: 2]),
      .slot_room        (slot_room[2*copy +: 2]),
      .launch           (launch),
      .head             (head),
      .after_head       (after_head),
      .head_ready       (head_ready[2*copy +: 2]),
      .head_data        (head_data[2*copy +: 2]),
      .outstanding      (outstanding[2*copy +: 2]),
      .occupied         (occupied[2*copy +: 2]),
      .stall            (copy_stall[copy])
    );
  end

  // GROUP PARAMETERS
  wdec_group_fetch u_group_fetch (
    .clk                 (clk),
    .reset               (reset),
    .layer_start         (layer_start),
    .start_beats         (word_data[BEATS_BITS-1:0]),
    .group_beats_m1      (layer_group_beats_m1),
    .push                (group_push),
    .word                (word_data),
    .room                (group_room),
    .launch              (launch),
    .group_valid         (group_valid),
    .group_residual      (group_residual),
    .group_scale         (group_scale),
    .group_coming        (group_coming),
    .busy                (group_busy)
  );

  // ALIGNMENT
  wdec_align #(
    .LANES (LANES),
    .DEPTH (DEPTH)
  ) u_align (
    .clk         (clk),
    .reset       (reset),
    .layer_start (layer_start),
    .head_ready  (head_ready),
    .group_valid (group_valid),
    .credit_ok   (credit_ok),
    .launch      (launch),
    .head        (head),
    .after_head  (after_head)
  );

  // DEQUANTIZER AND WEIGHT BUS
  wdec_dequantizer #(
    .LANES (LANES)
  ) u_dequantizer (
    .clk                 (clk),
    .reset               (reset),
    .residual_write      (residual_write),
    .residual_address    (residual_address),
    .residual_word       (word_data),
    .launch              (launch),
    .vectors             (head_data),
    .group_residual      (group_residual),
    .group_scale         (group_scale),
    .beat_load           (beat_load),
    .wt_data             (wt_data),
    .busy                (dequantizer_busy)
  );

  wdec_weight_bus u_weight_bus (
    .clk             (clk),
    .rst_n           (rst_n),
    .launch          (launch),
    .beat_load       (beat_load),
    .wt_credit       (wt_credit),
    .wt_valid        (wt_valid),
    .stat_beat       (stat_beat),
    .credit_ok       (credit_ok),
    .credit_overflow (credit_overflow)
  );

  // STATUS
  always_ff @(posedge clk) begin
    stat_stall <= rst_n & (|copy_stall);
  end

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      stat_err <= '0;
    end else begin
      stat_err[ERR_UNKNOWN_TAG] <= stat_err[ERR_UNKNOWN_TAG] | unknown_tag;
      stat_err[ERR_MALFORMED_CODE] <= stat_err[ERR_MALFORMED_CODE] | (|lane_malformed);
      stat_err[ERR_TRUNCATED_LAYER] <= stat_err[ERR_TRUNCATED_LAYER] | truncated;
      stat_err[ERR_CREDIT_OVERFLOW] <= stat_err[ERR_CREDIT_OVERFLOW] | credit_overflow;
      stat_err[ERR_ORDER] <= stat_err[ERR_ORDER] | order_error;
    end
  end

  // Chains are stitched in layout.
  assign scan_out = 4'd0;

endmodule
