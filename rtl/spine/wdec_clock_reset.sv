// Clock and reset control beside the PLL.
module wdec_clock_reset (
  // CLOCK SOURCES
  input  logic pll_clk,
  input  logic pll_lock,
  input  logic apb_pclk,
  input  logic pll_ref_clk,
  input  logic scan_clk,
  input  logic scan_mode,

  // RESETS AND PLL CONTROL
  input  logic rst_n,
  input  logic apb_presetn,
  input  logic pll_run,
  output logic pll_rst,
  output logic held_in_reset,

  // CORE DOMAIN
  output logic core_clk,
  output logic core_reset_n,
  // Copies of the core reset's last stage: 0 for the stream input's tready,
  // 1 for core_rst_n_out, 2 + n for weight bus n's valid.
  output logic [9:0] core_reset_n_copies,
  output logic fabric_clk,
  output logic mac_clk_south,
  output logic mac_clk_north,

  // APB DOMAIN
  output logic apb_clk,
  output logic apb_reset_n,
  output logic pll_control_reset_n
);

  logic pll_clk_buffered;
  logic core_clk_ungated;
  logic lock_synced;
  logic pll_reset;
  logic core_reset_clear_n;
  logic ref_clk;
  logic ref_reset_n;

  // CORE CLOCK PATH
  // The PLL output drives only this buffer, since it can take 20 fF at most.
  wdec_clock_buffer u_pll_clock_buffer (
    .clk          (pll_clk),
    .buffered_clk (pll_clk_buffered)
  );

  wdec_clock_mux u_core_clock_mux (
    .functional_clk (pll_clk_buffered),
    .test_clk       (scan_clk),
    .test_select    (scan_mode),
    .muxed_clk      (core_clk_ungated)
  );

  // The lock synchronizer is cleared by the PLL reset itself. It is clocked
  // by the PLL output, which stops in reset, so it would otherwise still read
  // locked after a new release.
  wdec_sync #(.CLEARABLE(1'b1)) u_lock_sync (
    .clk      (core_clk_ungated),
    .clear_n  (!pll_rst),
    .data_in  (pll_lock),
    .data_out (lock_synced)
  );

  wdec_clock_gate u_core_clock_gate (
    .clk         (core_clk_ungated),
    .enable      (lock_synced),
    .test_enable (scan_mode),
    .gated_clk   (core_clk)
  );

  // FORWARDED CLOCKS
  wdec_clock_buffer u_fabric_clock_buffer (
    .clk          (core_clk),
    .buffered_clk (fabric_clk)
  );

  wdec_clock_buffer u_mac_south_clock_buffer (
    .clk          (core_clk),
    .buffered_clk (mac_clk_south)
  );

  wdec_clock_buffer u_mac_north_clock_buffer (
    .clk          (core_clk),
    .buffered_clk (mac_clk_north)
  );

  // CORE RESET
  // Four stages give the slices, which take their reset through two more
  // flops, time to clear their outputs before the core reset is released.
  assign core_reset_clear_n = rst_n && !(pll_reset && !scan_mode);

  wdec_core_reset_sync #(.STAGES(4), .COPIES(10)) u_core_reset_sync (
    .clk            (core_clk),
    .async_reset_n  (core_reset_clear_n),
    .reset_n        (core_reset_n),
    .reset_n_copies (core_reset_n_copies)
  );

  // APB CLOCK AND RESETS
  wdec_clock_mux u_apb_clock_mux (
    .functional_clk (apb_pclk),
    .test_clk       (scan_clk),
    .test_select    (scan_mode),
    .muxed_clk      (apb_clk)
  );

  wdec_reset_sync u_apb_reset_sync (
    .clk           (apb_clk),
    .async_reset_n (apb_presetn),
    .reset_n       (apb_reset_n)
  );

  wdec_reset_sync u_pll_control_reset_sync (
    .clk           (apb_clk),
    .async_reset_n (rst_n),
    .reset_n       (pll_control_reset_n)
  );

  // REFERENCE CLOCK AND PLL SEQUENCER
  wdec_clock_mux u_ref_clock_mux (
    .functional_clk (pll_ref_clk),
    .test_clk       (scan_clk),
    .test_select    (scan_mode),
    .muxed_clk      (ref_clk)
  );

  wdec_reset_sync u_ref_reset_sync (
    .clk           (ref_clk),
    .async_reset_n (rst_n),
    .reset_n       (ref_reset_n)
  );

  wdec_pll_sequencer u_pll_sequencer (
    .clk           (ref_clk),
    .reset_n       (ref_reset_n),
    .run           (pll_run),
    .pll_reset     (pll_reset),
    .held_in_reset (held_in_reset)
  );

  // Scan mode holds the PLL in reset, so shifting through the control
  // registers never moves its inputs outside reset.
  assign pll_rst = pll_reset || scan_mode;

endmodule
