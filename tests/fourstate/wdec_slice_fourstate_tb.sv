// Four-state run of the slice, in which no control output may be unknown once the reset has acted.
module wdec_slice_fourstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD        = 0.82;
  localparam int  RESET_CYCLES  = 8;
  localparam int  SETTLE_CYCLES = 3;      // edges in reset before the outputs are judged
  localparam int  WORDS_MAX     = 4096;
  localparam int  CREDIT_DELAY  = 4;      // cycles from a beat to its returned credit
  localparam int  CYCLES_MAX    = 20000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n;

  always #(PERIOD / 2.0) clk = ~clk;

  // DUT
  logic [63:0]  lnk_data = '0;
  logic [3:0]   lnk_tag = '0;
  logic         lnk_valid = 1'b0;
  logic         lnk_ready;
  logic [263:0] wt_data;
  logic         wt_valid;
  logic         wt_credit = 1'b0;
  logic         stat_beat;
  logic         stat_stall;
  logic [4:0]   stat_err;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  wdec_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .lnk_data   (lnk_data),
    .lnk_tag    (lnk_tag),
    .lnk_valid  (lnk_valid),
    .lnk_ready  (lnk_ready),
    .wt_data    (wt_data),
    .wt_valid   (wt_valid),
    .wt_credit  (wt_credit),
    .stat_beat  (stat_beat),
    .stat_stall (stat_stall),
    .stat_err   (stat_err),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // UNKNOWN OUTPUTS
  int   failures = 0;
  int   checks = 0;
  logic armed = 1'b0;

  task automatic report(input string message);
    failures = failures + 1;
    if (failures <= 20) begin
      $error("%0.3f ns: %s", $realtime, message);
    end
  endtask

  // Outputs change on rising edges, so each is judged in the middle of the cycle.
  always @(negedge clk) begin
    if (armed) begin
      checks = checks + 1;
      if ($isunknown(lnk_ready)) report("lnk_ready is unknown");
      if ($isunknown(wt_valid)) report("wt_valid is unknown");
      if ($isunknown(stat_beat)) report("stat_beat is unknown");
      if ($isunknown(stat_stall)) report("stat_stall is unknown");
      if ($isunknown(stat_err)) report($sformatf("stat_err is %b", stat_err));
      if ($isunknown(scan_out)) report($sformatf("scan_out is %b", scan_out));
    end
  end

  // LINK WORDS
  // A word offered on a falling edge with ready high is taken on the next
  // rising edge, because ready changes only on rising edges.
  logic [67:0] words [WORDS_MAX];
  logic [31:0] counts [2];
  int          word_count = 0;
  int          beats_expected = 0;
  int          sent = 0;
  logic        sending = 1'b0;
  logic        offer_taken = 1'b0;

  always @(negedge clk) begin
    if (offer_taken) begin
      sent = sent + 1;
    end
    lnk_valid = sending && sent < word_count;
    {lnk_tag, lnk_data} = lnk_valid ? words[sent] : '0;
    offer_taken = lnk_valid && lnk_ready === 1'b1;
  end

  // CREDITS
  int                      beats = 0;
  logic [CREDIT_DELAY-1:0] credit_line = '0;

  always @(negedge clk) begin
    if (wt_valid === 1'b1) begin
      beats = beats + 1;
    end
    credit_line = {credit_line[CREDIT_DELAY-2:0], wt_valid === 1'b1};
    wt_credit = credit_line[CREDIT_DELAY-1];
  end

  // SEQUENCE
  string case_name = "latency";
  int    cycles;

  initial begin
    void'($value$plusargs("case=%s", case_name));
    counts[0] = '0;
    counts[1] = '0;
    $readmemh({"tests/cases/slice_", case_name, "/counts.hex"}, counts);
    word_count = int'(counts[0]);
    beats_expected = int'(counts[1]);
    if (word_count == 0 || word_count > WORDS_MAX) begin
      $error("case %s has %0d link words", case_name, word_count);
      $finish;
    end
    $readmemh({"tests/cases/slice_", case_name, "/link.hex"}, words, 0, word_count - 1);

    rst_n = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge clk);
    armed = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Traffic from the case, then a reset in the middle of idle cycles.
    repeat (10) @(posedge clk);
    sending = 1'b1;
    cycles = 0;
    while (beats < beats_expected && cycles < CYCLES_MAX) begin
      @(posedge clk);
      cycles = cycles + 1;
    end
    if (beats != beats_expected) begin
      report($sformatf("%0d of %0d beats after %0d cycles", beats, beats_expected, cycles));
    end
    repeat (40) @(posedge clk);

    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (40) @(posedge clk);

    $display("case %s: %0d link words, %0d beats, %0d cycles judged", case_name, sent, beats, checks);
    if (failures == 0 && checks > 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL: %0d unknown outputs", failures);
    end
    $finish;
  end

endmodule
