// Top of the weight-stream decoder: the spine, eight slices and the PLL.
module wdec_top
  import wdec_pkg::*;
#(
  localparam int LANES       = 4,
  localparam int WEIGHT_BITS = WORD_BITS * LANES + 8
) (
  // STREAM, WEST
  input  logic [SLICES*WORD_BITS-1:0]   s_axis_tdata,
  input  logic [SLICES*TAG_BITS-1:0]    s_axis_tuser,
  input  logic                          s_axis_tlast,
  input  logic                          s_axis_tvalid,
  output logic                          s_axis_tready,
  output logic                          fabric_clk,

  // WEIGHT BUSES, SOUTH 0 TO 3 AND NORTH 4 TO 7
  output logic [WEIGHT_BITS-1:0]        wt0_data,
  output logic                          wt0_valid,
  input  logic                          wt0_credit,

  output logic [WEIGHT_BITS-1:0]        wt1_data,
  output logic                          wt1_valid,
  input  logic                          wt1_credit,

  output logic [WEIGHT_BITS-1:0]        wt2_data,
  output logic                          wt2_valid,
  input  logic                          wt2_credit,

  output logic [WEIGHT_BITS-1:0]        wt3_data,
  output logic                          wt3_valid,
  input  logic                          wt3_credit,

  output logic [WEIGHT_BITS-1:0]        wt4_data,
  output logic                          wt4_valid,
  input  logic                          wt4_credit,

  output logic [WEIGHT_BITS-1:0]        wt5_data,
  output logic                          wt5_valid,
  input  logic                          wt5_credit,

  output logic [WEIGHT_BITS-1:0]        wt6_data,
  output logic                          wt6_valid,
  input  logic                          wt6_credit,

  output logic [WEIGHT_BITS-1:0]        wt7_data,
  output logic                          wt7_valid,
  input  logic                          wt7_credit,

  // MAC CLOCKS AND CORE RESET
  output logic                          mac_clk_south,
  output logic                          mac_clk_north,
  output logic                          core_rst_n_out,

  // PARTIAL SUMS
  input  logic [511:0]                  psum_in,
  output logic [511:0]                  psum_out,

  // APB, EAST
  input  logic                          apb_pclk,
  input  logic                          apb_presetn,
  input  logic                          apb_psel,
  input  logic                          apb_penable,
  input  logic                          apb_pwrite,
  input  logic [11:0]                   apb_paddr,
  input  logic [31:0]                   apb_pwdata,
  output logic [31:0]                   apb_prdata,
  output logic                          apb_pready,
  output logic                          apb_pslverr,

  // PLL REFERENCE AND RESET
  input  logic                          pll_ref_clk,
  input  logic                          rst_n,

  // SCAN
  input  logic                          scan_clk,
  input  logic                          scan_mode,
  input  logic                          scan_en,
  input  logic [35:0]                   scan_in,
  output logic [35:0]                   scan_out
);

  // CLOCKS AND RESETS
  logic                core_clk;
  logic                core_reset_n;
  logic [9:0]          core_reset_n_copies;
  logic [SLICES-1:0]   slice_reset_n;
  logic [SLICES-1:0]   link_reset_n;
  logic                status_reset_n;
  logic                apb_clk;
  logic                apb_reset_n;
  logic                pll_control_reset_n;

  // PLL
  logic                pll_clk;
  logic                pll_lock;
  logic                pll_rst;
  logic                pll_run;
  logic                pll_enable;
  logic [3:0]          pll_ref_div;
  logic [7:0]          pll_fb_div;
  logic                held_in_reset;

  // STREAM AND SPLITTER
  logic                        beat_valid;
  logic [SLICES*WORD_BITS-1:0] beat_data;
  logic [SLICES*TAG_BITS-1:0]  beat_tags;
  logic                        beat_broadcast;
  logic                        beat_take;
  logic                        layer_end;
  logic [SLICES-1:0]           link_room;
  logic [SLICES-1:0]           link_write;
  logic [WORD_BITS-1:0]        link_write_data [SLICES];
  logic [TAG_BITS-1:0]         link_write_tag [SLICES];

  // LINKS AND SLICE STATUS
  logic [SLICES-1:0]    lnk_valid;
  logic [WORD_BITS-1:0] lnk_data [SLICES];
  logic [TAG_BITS-1:0]  lnk_tag [SLICES];
  logic [SLICES-1:0]    lnk_ready;
  logic [SLICES-1:0]    wt_valid;
  logic [SLICES-1:0]    stat_beat;
  logic [SLICES-1:0]    stat_stall;
  logic [ERR_BITS-1:0]  stat_err [SLICES];
  logic [31:0]          layers_gray;
  logic [31:0]          beats_gray [SLICES];
  logic [31:0]          stalls_gray [SLICES];

  // PLL AND CLOCK CONTROL
  npu_pll u_pll (
    .ref_clk (pll_ref_clk),
    .rst     (pll_rst),
    .enable  (pll_enable),
    .ref_div (pll_ref_div),
    .fb_div  (pll_fb_div),
    .clk_out (pll_clk),
    .lock    (pll_lock)
  );

  wdec_clock_reset u_clock_reset (
    .pll_clk             (pll_clk),
    .pll_lock            (pll_lock),
    .apb_pclk            (apb_pclk),
    .pll_ref_clk         (pll_ref_clk),
    .scan_clk            (scan_clk),
    .scan_mode           (scan_mode),
    .rst_n               (rst_n),
    .apb_presetn         (apb_presetn),
    .pll_run             (pll_run),
    .pll_rst             (pll_rst),
    .held_in_reset       (held_in_reset),
    .core_clk            (core_clk),
    .core_reset_n        (core_reset_n),
    .core_reset_n_copies (core_reset_n_copies),
    .fabric_clk          (fabric_clk),
    .mac_clk_south       (mac_clk_south),
    .mac_clk_north       (mac_clk_north),
    .apb_clk             (apb_clk),
    .apb_reset_n         (apb_reset_n),
    .pll_control_reset_n (pll_control_reset_n)
  );

  // CORE RESET TREE
  // Each slice and each link take the core reset from a flop of their own,
  // so that one lies beside the slice's pin and the other beside the link in
  // the spine. The status counters take theirs from another. The outputs
  // that the reset gates at the block's edge take copies of the
  // synchronizer's last stage.
  always_ff @(posedge core_clk) begin
    slice_reset_n <= {SLICES{core_reset_n}};
    link_reset_n <= {SLICES{core_reset_n}};
    status_reset_n <= core_reset_n;
  end

  assign core_rst_n_out = core_reset_n_copies[1];

  // STREAM INPUT (T1)
  wdec_stream_input u_stream_input (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .tready_reset_n (core_reset_n_copies[0]),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_tags      (beat_tags),
    .beat_broadcast (beat_broadcast),
    .beat_take      (beat_take),
    .layer_end      (layer_end)
  );

  // SPLITTER AND CODEBOOK LOADER
  wdec_splitter u_splitter (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_tags      (beat_tags),
    .beat_broadcast (beat_broadcast),
    .beat_take      (beat_take),
    .link_room      (link_room),
    .link_write     (link_write),
    .link_data      (link_write_data),
    .link_tag       (link_write_tag)
  );

  // LINKS (T2 AND T3)
  wdec_link u_link_0 (
    .clk        (core_clk),
    .reset_n    (link_reset_n[0]),
    .write      (link_write[0]),
    .write_data (link_write_data[0]),
    .write_tag  (link_write_tag[0]),
    .room       (link_room[0]),
    .lnk_valid  (lnk_valid[0]),
    .lnk_data   (lnk_data[0]),
    .lnk_tag    (lnk_tag[0]),
    .lnk_ready  (lnk_ready[0])
  );

  wdec_link u_link_1 (
    .clk        (core_clk),
    .reset_n    (link_reset_n[1]),
    .write      (link_write[1]),
    .write_data (link_write_data[1]),
    .write_tag  (link_write_tag[1]),
    .room       (link_room[1]),
    .lnk_valid  (lnk_valid[1]),
    .lnk_data   (lnk_data[1]),
    .lnk_tag    (lnk_tag[1]),
    .lnk_ready  (lnk_ready[1])
  );

  wdec_link u_link_2 (
    .clk        (core_clk),
    .reset_n    (link_reset_n[2]),
    .write      (link_write[2]),
    .write_data (link_write_data[2]),
    .write_tag  (link_write_tag[2]),
    .room       (link_room[2]),
    .lnk_valid  (lnk_valid[2]),
    .lnk_data   (lnk_data[2]),
    .lnk_tag    (lnk_tag[2]),
    .lnk_ready  (lnk_ready[2])
  );

  wdec_link u_link_3 (
    .clk        (core_clk),
    .reset_n    (link_reset_n[3]),
    .write      (link_write[3]),
    .write_data (link_write_data[3]),
    .write_tag  (link_write_tag[3]),
    .room       (link_room[3]),
    .lnk_valid  (lnk_valid[3]),
    .lnk_data   (lnk_data[3]),
    .lnk_tag    (lnk_tag[3]),
    .lnk_ready  (lnk_ready[3])
  );

  wdec_link u_link_4 (
    .clk        (core_clk),
    .reset_n    (link_reset_n[4]),
    .write      (link_write[4]),
    .write_data (link_write_data[4]),
    .write_tag  (link_write_tag[4]),
    .room       (link_room[4]),
    .lnk_valid  (lnk_valid[4]),
    .lnk_data   (lnk_data[4]),
    .lnk_tag    (lnk_tag[4]),
    .lnk_ready  (lnk_ready[4])
  );

  wdec_link u_link_5 (
    .clk        (core_clk),
    .reset_n    (link_reset_n[5]),
    .write      (link_write[5]),
    .write_data (link_write_data[5]),
    .write_tag  (link_write_tag[5]),
    .room       (link_room[5]),
    .lnk_valid  (lnk_valid[5]),
    .lnk_data   (lnk_data[5]),
    .lnk_tag    (lnk_tag[5]),
    .lnk_ready  (lnk_ready[5])
  );

  wdec_link u_link_6 (
    .clk        (core_clk),
    .reset_n    (link_reset_n[6]),
    .write      (link_write[6]),
    .write_data (link_write_data[6]),
    .write_tag  (link_write_tag[6]),
    .room       (link_room[6]),
    .lnk_valid  (lnk_valid[6]),
    .lnk_data   (lnk_data[6]),
    .lnk_tag    (lnk_tag[6]),
    .lnk_ready  (lnk_ready[6])
  );

  wdec_link u_link_7 (
    .clk        (core_clk),
    .reset_n    (link_reset_n[7]),
    .write      (link_write[7]),
    .write_data (link_write_data[7]),
    .write_tag  (link_write_tag[7]),
    .room       (link_room[7]),
    .lnk_valid  (lnk_valid[7]),
    .lnk_data   (lnk_data[7]),
    .lnk_tag    (lnk_tag[7]),
    .lnk_ready  (lnk_ready[7])
  );

  // SLICES
  wdec_slice u_slice_0 (
    .clk        (core_clk),
    .rst_n      (slice_reset_n[0]),
    .lnk_data   (lnk_data[0]),
    .lnk_tag    (lnk_tag[0]),
    .lnk_valid  (lnk_valid[0]),
    .lnk_ready  (lnk_ready[0]),
    .wt_data    (wt0_data),
    .wt_valid   (wt_valid[0]),
    .wt_credit  (wt0_credit),
    .stat_beat  (stat_beat[0]),
    .stat_stall (stat_stall[0]),
    .stat_err   (stat_err[0]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  wdec_slice u_slice_1 (
    .clk        (core_clk),
    .rst_n      (slice_reset_n[1]),
    .lnk_data   (lnk_data[1]),
    .lnk_tag    (lnk_tag[1]),
    .lnk_valid  (lnk_valid[1]),
    .lnk_ready  (lnk_ready[1]),
    .wt_data    (wt1_data),
    .wt_valid   (wt_valid[1]),
    .wt_credit  (wt1_credit),
    .stat_beat  (stat_beat[1]),
    .stat_stall (stat_stall[1]),
    .stat_err   (stat_err[1]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  wdec_slice u_slice_2 (
    .clk        (core_clk),
    .rst_n      (slice_reset_n[2]),
    .lnk_data   (lnk_data[2]),
    .lnk_tag    (lnk_tag[2]),
    .lnk_valid  (lnk_valid[2]),
    .lnk_ready  (lnk_ready[2]),
    .wt_data    (wt2_data),
    .wt_valid   (wt_valid[2]),
    .wt_credit  (wt2_credit),
    .stat_beat  (stat_beat[2]),
    .stat_stall (stat_stall[2]),
    .stat_err   (stat_err[2]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  wdec_slice u_slice_3 (
    .clk        (core_clk),
    .rst_n      (slice_reset_n[3]),
    .lnk_data   (lnk_data[3]),
    .lnk_tag    (lnk_tag[3]),
    .lnk_valid  (lnk_valid[3]),
    .lnk_ready  (lnk_ready[3]),
    .wt_data    (wt3_data),
    .wt_valid   (wt_valid[3]),
    .wt_credit  (wt3_credit),
    .stat_beat  (stat_beat[3]),
    .stat_stall (stat_stall[3]),
    .stat_err   (stat_err[3]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  wdec_slice u_slice_4 (
    .clk        (core_clk),
    .rst_n      (slice_reset_n[4]),
    .lnk_data   (lnk_data[4]),
    .lnk_tag    (lnk_tag[4]),
    .lnk_valid  (lnk_valid[4]),
    .lnk_ready  (lnk_ready[4]),
    .wt_data    (wt4_data),
    .wt_valid   (wt_valid[4]),
    .wt_credit  (wt4_credit),
    .stat_beat  (stat_beat[4]),
    .stat_stall (stat_stall[4]),
    .stat_err   (stat_err[4]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16])
  );

  wdec_slice u_slice_5 (
    .clk        (core_clk),
    .rst_n      (slice_reset_n[5]),
    .lnk_data   (lnk_data[5]),
    .lnk_tag    (lnk_tag[5]),
    .lnk_valid  (lnk_valid[5]),
    .lnk_ready  (lnk_ready[5]),
    .wt_data    (wt5_data),
    .wt_valid   (wt_valid[5]),
    .wt_credit  (wt5_credit),
    .stat_beat  (stat_beat[5]),
    .stat_stall (stat_stall[5]),
    .stat_err   (stat_err[5]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20])
  );

  wdec_slice u_slice_6 (
    .clk        (core_clk),
    .rst_n      (slice_reset_n[6]),
    .lnk_data   (lnk_data[6]),
    .lnk_tag    (lnk_tag[6]),
    .lnk_valid  (lnk_valid[6]),
    .lnk_ready  (lnk_ready[6]),
    .wt_data    (wt6_data),
    .wt_valid   (wt_valid[6]),
    .wt_credit  (wt6_credit),
    .stat_beat  (stat_beat[6]),
    .stat_stall (stat_stall[6]),
    .stat_err   (stat_err[6]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24])
  );

  wdec_slice u_slice_7 (
    .clk        (core_clk),
    .rst_n      (slice_reset_n[7]),
    .lnk_data   (lnk_data[7]),
    .lnk_tag    (lnk_tag[7]),
    .lnk_valid  (lnk_valid[7]),
    .lnk_ready  (lnk_ready[7]),
    .wt_data    (wt7_data),
    .wt_valid   (wt_valid[7]),
    .wt_credit  (wt7_credit),
    .stat_beat  (stat_beat[7]),
    .stat_stall (stat_stall[7]),
    .stat_err   (stat_err[7]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28])
  );

  // WEIGHT VALIDS
  // A slice's outputs hold their last value while the core clock is stopped
  // in reset, so the valids are gated with the synchronized core reset, each
  // bus with its own copy of the synchronizer's last stage.
  assign wt0_valid = wt_valid[0] && core_reset_n_copies[2];
  assign wt1_valid = wt_valid[1] && core_reset_n_copies[3];
  assign wt2_valid = wt_valid[2] && core_reset_n_copies[4];
  assign wt3_valid = wt_valid[3] && core_reset_n_copies[5];
  assign wt4_valid = wt_valid[4] && core_reset_n_copies[6];
  assign wt5_valid = wt_valid[5] && core_reset_n_copies[7];
  assign wt6_valid = wt_valid[6] && core_reset_n_copies[8];
  assign wt7_valid = wt_valid[7] && core_reset_n_copies[9];

  // STATUS COUNTERS
  wdec_status u_status (
    .clk         (core_clk),
    .reset_n     (status_reset_n),
    .layer_end   (layer_end),
    .stat_beat   (stat_beat),
    .stat_stall  (stat_stall),
    .layers_gray (layers_gray),
    .beats_gray  (beats_gray),
    .stalls_gray (stalls_gray)
  );

  // APB REGISTER FILE
  wdec_apb_regs u_apb_regs (
    .clk                 (apb_clk),
    .reset_n             (apb_reset_n),
    .pll_control_reset_n (pll_control_reset_n),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .layers_gray         (layers_gray),
    .beats_gray          (beats_gray),
    .stalls_gray         (stalls_gray),
    .slice_errors        (stat_err),
    .held_in_reset       (held_in_reset),
    .pll_lock            (pll_lock),
    .core_reset_n        (core_reset_n),
    .pll_run             (pll_run),
    .pll_enable          (pll_enable),
    .pll_ref_div         (pll_ref_div),
    .pll_fb_div          (pll_fb_div)
  );

  // PARTIAL SUMS
  assign psum_out = psum_in;

  // The top's own chains 32 to 35 are stitched in layout.
  assign scan_out[35:32] = 4'b0000;

endmodule
