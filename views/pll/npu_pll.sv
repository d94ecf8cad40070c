// Behavioural model of the core clock PLL.
module npu_pll (
  input  logic       ref_clk,
  input  logic       rst,
  input  logic       enable,
  input  logic [3:0] ref_div,
  input  logic [7:0] fb_div,
  output logic       clk_out,
  output logic       lock
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int LOCK_CYCLES = 16;

  realtime ref_last = 0.0;    // last reference rising edge
  realtime ref_period = 0.0;  // 0 until two edges are seen
  bit      ref_seen = 1'b0;
  bit      running = 1'b0;
  int      start_count = 0;   // counts releases
  int      lock_count = 0;
  bit      reset_seen = 1'b0; // set once rst has been high
  logic    oscillator = 1'b0;
  real     ratio = 1.0;       // ref_div / fb_div, taken at release
  int      half_ps;
  int      run_start;

  initial begin
    lock = 1'b0;
  end

  // RESET AND RELEASE
  always @(rst) begin
    if (rst === 1'b0) begin
      if (enable === 1'b1 && !$isunknown({ref_div, fb_div}) && ref_div != 4'd0 && fb_div != 8'd0) begin
        ratio = real'(ref_div) / real'(fb_div);
        lock_count = 0;
        start_count = start_count + 1;
        running = 1'b1;
      end else if (enable === 1'b1) begin
        $warning("npu_pll: released with ref_div %0d and fb_div %0d, no clock", ref_div, fb_div);
      end
    end else begin
      running = 1'b0;
      lock = 1'b0;
      reset_seen = reset_seen | (rst === 1'b1);
    end
  end

  // REFERENCE PERIOD AND LOCK
  always @(posedge ref_clk) begin
    if (ref_seen) begin
      ref_period = $realtime - ref_last;
    end
    ref_last = $realtime;
    ref_seen = 1'b1;

    if (running && !lock) begin
      lock_count = lock_count + 1;
      if (lock_count >= LOCK_CYCLES) begin
        lock = 1'b1;
      end
    end
  end

  // OSCILLATOR
  // A variable delay stops a Verilator build with ZERODLY, because it might be
  // #0. The warning is waived here since every delay is at least 1 ps.
  always begin
    wait (running && ref_period > 0.0);
    run_start = start_count;
    while (running && run_start == start_count) begin
      half_ps = $rtoi(ref_period * ratio / 2.0 + 0.5);
      if (half_ps < 1) begin
        half_ps = 1;
      end
      oscillator = 1'b1;
      /* verilator lint_off ZERODLY */
      #(half_ps);
      oscillator = 1'b0;
      #(half_ps);
      /* verilator lint_on ZERODLY */
    end
  end

  assign clk_out = oscillator & running & (enable === 1'b1);

  // CONTROL STABILITY
  // The check waits 1 ps, because a reset that clears the control registers
  // can raise rst in the same time step, after they have changed. Changes
  // before the first reset are ignored.
  always @(enable or ref_div or fb_div) begin
    #1;
    if (reset_seen && rst === 1'b0) begin
      $error("npu_pll: enable %b, ref_div %0d or fb_div %0d changed while rst is low", enable, ref_div, fb_div);
    end
  end

endmodule
