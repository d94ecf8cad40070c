// PLL reset sequencer on the reference clock.
module wdec_pll_sequencer (
  input  logic clk,
  input  logic reset_n,          // rst_n, synchronized to this clock
  input  logic run,              // RUN bit, APB domain
  output logic pll_reset,
  output logic held_in_reset
);

  localparam logic [2:0] MIN_RESET_CYCLES = 3'd4;

  logic       run_synced;
  logic       releasing;        // HELD_IN_RESET cleared, release follows
  logic [2:0] reset_cycles;
  logic       reset_done;

  wdec_sync u_run_sync (
    .clk      (clk),
    .clear_n  (1'b1),
    .data_in  (run),
    .data_out (run_synced)
  );

  assign reset_done = reset_cycles == MIN_RESET_CYCLES;

  // HELD_IN_RESET falls one full reference cycle before the release, so the
  // APB domain sees it low before the PLL can start. It rises only once the
  // PLL reset is asserted again.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pll_reset <= 1'b1;
      held_in_reset <= 1'b1;
      releasing <= 1'b0;
      reset_cycles <= '0;
    end else if (!pll_reset) begin
      if (!run_synced) begin
        pll_reset <= 1'b1;
      end
      reset_cycles <= '0;
    end else begin
      if (!reset_done) begin
        reset_cycles <= reset_cycles + 3'd1;
      end
      if (!held_in_reset) begin
        if (releasing && run_synced) begin
          pll_reset <= 1'b0;
        end else begin
          held_in_reset <= 1'b1;
        end
        releasing <= 1'b0;
      end else if (run_synced && reset_done) begin
        held_in_reset <= 1'b0;
        releasing <= 1'b1;
      end
    end
  end

endmodule
