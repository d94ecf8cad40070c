// Self-checking testbench of the slice against the reference model's cases.
module wdec_slice_tb;

  import wdec_tb_pkg::*;

  // A slice that registers rst_n once before its fan-out would need 1 here.
  localparam int RESET_GRACE = 0;
  localparam int WINDOW_SKIP = 64;       // beats left out at each end of a rate window

  // CLOCK
  real  period_ns = 0.82;
  logic clk = 1'b0;

  always #(period_ns / 2.0) clk = ~clk;

  // RESET FLOP
  // Bench models drive the slice from falling edges and the test sequence
  // steps on rising edges, so no two of them meet in one time step.
  logic reset_request = 1'b1;
  logic rst_n = 1'b0;

  always @(negedge clk) begin
    rst_n <= !reset_request;
  end

  // DUT
  logic [63:0]        lnk_data;
  logic [3:0]         lnk_tag;
  logic               lnk_valid;
  logic               lnk_ready;
  logic [WT_BITS-1:0] wt_data;
  logic               wt_valid;
  logic               wt_credit;
  logic               stat_beat;
  logic               stat_stall;
  logic [4:0]         stat_err;
  logic               scan_mode = 1'b0;
  logic               scan_en = 1'b0;
  logic [3:0]         scan_in = 4'h0;
  logic [3:0]         scan_out;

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

  // BENCH CONTROLS
  logic        link_enable = 1'b0;
  logic        offer_in_reset = 1'b0;
  int          gap_percent = 0;
  logic        hold = 1'b0;
  int          delay_min = 0;
  int          delay_max = 0;
  int          interval = 0;
  logic        extra_credit = 1'b0;
  logic [31:0] seed = 32'd1;

  wdec_link_driver #(.WORDS_MAX(4096)) u_link (
    .clk            (clk),
    .rst_n          (rst_n),
    .enable         (link_enable),
    .offer_in_reset (offer_in_reset),
    .gap_percent    (gap_percent),
    .seed           (seed),
    .lnk_data       (lnk_data),
    .lnk_tag        (lnk_tag),
    .lnk_valid      (lnk_valid),
    .lnk_ready      (lnk_ready)
  );

  wdec_mac_model #(.BEATS_MAX(4096)) u_mac (
    .clk          (clk),
    .rst_n        (rst_n),
    .wt_data      (wt_data),
    .wt_valid     (wt_valid),
    .wt_credit    (wt_credit),
    .hold         (hold),
    .delay_min    (delay_min),
    .delay_max    (delay_max),
    .interval     (interval),
    .extra_credit (extra_credit),
    .seed         (seed)
  );

  // RUN STATE
  string      test = "workload";
  string      case_name = "";
  int         errors = 0;
  int         cycle = 0;
  int         word_count = 0;
  int         beat_count = 0;
  logic [4:0] expected_errors = 5'h00;

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 8) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // MONITORS
  int          reset_edges = 0;       // edges in a row that sampled rst_n low
  logic        reset_done = 1'b0;     // the first reset has been released
  int          stat_beats = 0;
  int          stat_stalls = 0;
  logic [4:0]  stat_err_last = 5'h00;
  logic        stat_err_known = 1'b0;
  logic [31:0] noise_state = 32'h0BAD_5EED;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Outputs are settled at the falling edge, and rst_n still shows the value
  // that the slice took at the rising edge before it. The first reset gets
  // three edges, since a netlist starts from random flops.
  always @(negedge clk) begin
    if (!rst_n && reset_edges >= (reset_done ? RESET_GRACE : 3)) begin
      if (lnk_ready) begin
        fail("lnk_ready high in reset");
      end
      if (wt_valid) begin
        fail("wt_valid high in reset");
      end
    end

    if (reset_done && scan_out !== 4'h0) begin
      fail($sformatf("scan_out %h while scan_mode is 0", scan_out));
    end

    if (!rst_n) begin
      stat_beats <= 0;
      stat_stalls <= 0;
      stat_err_known <= 1'b0;
    end else begin
      stat_beats <= stat_beats + int'(stat_beat);
      stat_stalls <= stat_stalls + int'(stat_stall);
      if (stat_err_known && (stat_err_last & ~stat_err) != 5'h00) begin
        fail($sformatf("sticky stat_err fell from %h to %h", stat_err_last, stat_err));
      end
      stat_err_last <= stat_err;
      stat_err_known <= 1'b1;
    end

    reset_edges <= rst_n ? 0 : reset_edges + 1;
    reset_done <= reset_done || (rst_n && reset_edges >= 1);

    noise_state = next_random(noise_state);
    scan_in <= noise_state[3:0];
  end

  // HELPERS
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic load_case();
    string      folder;
    logic [31:0] counts [0:1];
    logic [7:0]  error_line [0:0];

    folder = {"tests/cases/slice_", case_name, "/"};
    counts[0] = 32'd0;
    counts[1] = 32'd0;
    error_line[0] = 8'hFF;
    $readmemh({folder, "counts.hex"}, counts);
    $readmemh({folder, "errors.hex"}, error_line);
    word_count = int'(counts[0]);
    beat_count = int'(counts[1]);
    if (word_count == 0 || beat_count == 0 || error_line[0] > 8'h1F) begin
      fail($sformatf("case %s is missing or empty", case_name));
      finish();
    end
    expected_errors = error_line[0][4:0];
    u_link.load({folder, "link.hex"}, word_count);
    u_mac.load({folder, "expected.hex"}, beat_count, "wt");
    $display("case %s: %0d link words, %0d beats, errors %h", case_name, word_count, beat_count, expected_errors);
  endtask

  // Controls change just after a rising edge, and the models take them at
  // the falling edge that follows.
  task automatic apply_reset(input int length);
    reset_request <= 1'b1;
    cycles(length);
    reset_request <= 1'b0;
    @(posedge clk);
  endtask

  // Wait for every beat, or give up when nothing moves for a long time
  task automatic wait_done(input int limit);
    int quiet;
    int last_beats;
    int last_words;

    quiet = 0;
    last_beats = -1;
    last_words = -1;
    while (!u_mac.done() && quiet < limit) begin
      @(posedge clk);
      if (u_mac.beats != last_beats || u_link.sent != last_words || hold) begin
        quiet = 0;
      end else begin
        quiet = quiet + 1;
      end
      last_beats = u_mac.beats;
      last_words = u_link.sent;
    end
    if (!u_mac.done()) begin
      fail($sformatf("stalled at beat %0d of %0d, link word %0d of %0d, stat_err %h",
                     u_mac.beats, beat_count, u_link.sent, word_count, stat_err));
    end
  endtask

  task automatic finish();
    int total;

    total = errors + u_mac.errors;
    $display("FIGURE cycles %0d", cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test, total);
    end
    $finish;
  endtask

  // Drain, then hold every count against the case
  task automatic final_checks();
    for (int i = 0; i < 1000 && !u_link.done(); i++) begin
      @(posedge clk);
    end
    cycles(64);
    if (!u_link.done()) begin
      fail($sformatf("slice took %0d of %0d link words", u_link.sent, word_count));
    end
    if (u_mac.beats != beat_count) begin
      fail($sformatf("%0d beats, expected %0d", u_mac.beats, beat_count));
    end
    if (stat_beats != u_mac.beats) begin
      fail($sformatf("stat_beat counted %0d beats, bus carried %0d", stat_beats, u_mac.beats));
    end
    if (stat_err !== expected_errors) begin
      fail($sformatf("stat_err %h, expected %h", stat_err, expected_errors));
    end
  endtask

  function automatic real window_rate();
    return u_mac.rate(WINDOW_SKIP, u_mac.beats - 1 - WINDOW_SKIP);
  endfunction

  // TESTS
  task automatic run_stream();
    link_enable <= 1'b1;
    wait_done(4000);
    final_checks();
  endtask

  task automatic test_workload();
    real rate;

    run_stream();
    rate = window_rate();
    $display("FIGURE weights_per_lane_cycle %0.3f", rate);
    if (rate < 7.0) begin
      fail($sformatf("%0.3f weights per lane per cycle, below 7", rate));
    end
    $display("stall cycles %0d", stat_stalls);
    if (stat_stalls == 0) begin
      fail("no stat_stall cycle on uniformly random indices");
    end
  endtask

  task automatic test_latency();
    int latency;

    run_stream();

    latency = u_mac.beat_cycle[0] - u_link.first_data_cycle;
    $display("first data word taken at cycle %0d, wt_valid loaded at cycle %0d",
             u_link.first_data_cycle, u_mac.beat_cycle[0]);
    $display("FIGURE slice_latency_cycles %0d", latency);
  endtask

  task automatic test_big_layer();
    real rate;

    run_stream();
    rate = window_rate();
    $display("FIGURE big_layer_weights_per_lane_cycle %0.3f", rate);
    if (rate < 7.0) begin
      fail($sformatf("%0.3f weights per lane per cycle across group pages, below 7", rate));
    end
  endtask

  // Random link gaps, credit delays and stretches with every credit held
  task automatic test_backpressure();
    logic [31:0] state;

    state = seed_for(seed, 11);
    gap_percent <= 35;
    delay_min <= 0;
    delay_max <= 24;
    link_enable <= 1'b1;
    fork
      wait_done(8000);
      while (!u_mac.done()) begin
        state = next_random(state);
        hold <= state[2:0] == 3'd0;
        interval <= state[5:3] == 3'd0 ? int'(state[9:6]) : 0;
        cycles(8 + int'(state[15:10] % 32));
      end
    join
    hold <= 1'b0;
    final_checks();
  endtask

  // Core reset in mid-traffic with the cluster stalled
  task automatic test_reset();
    link_enable <= 1'b1;
    while (u_mac.beats < beat_count / 3) begin
      @(posedge clk);
    end
    hold <= 1'b1;
    cycles(40);

    // The credit reaches the slice with the first edge that samples rst_n high
    offer_in_reset <= 1'b1;
    reset_request <= 1'b1;
    cycles(8);
    reset_request <= 1'b0;
    extra_credit <= 1'b1;
    @(posedge clk);
    extra_credit <= 1'b0;
    @(posedge clk);

    // Exactly eight beats go out on the restarted counter, once the setup
    // words of the replayed layer are in
    for (int i = 0; i < 4000 && u_mac.beats < CREDITS; i++) begin
      @(posedge clk);
    end
    cycles(100);
    if (u_mac.beats != CREDITS) begin
      fail($sformatf("%0d beats after reset with no credit returned, expected %0d", u_mac.beats, CREDITS));
    end
    if (!u_mac.overflow) begin
      fail("bench model saw no credit at a full counter");
    end
    if (!stat_err[3]) begin
      fail("credit in the first cycle after reset did not set CREDIT_OVERFLOW");
    end
    expected_errors = expected_errors | ERR_CREDIT_OVERFLOW;

    hold <= 1'b0;
    wait_done(4000);
    final_checks();
  endtask

  // Credit counting against sends, then one credit too many
  task automatic test_credit();
    logic [31:0] state;
    int left;

    state = seed_for(seed, 13);
    link_enable <= 1'b1;
    while (u_mac.beats < 16) begin
      @(posedge clk);
    end
    while (!u_mac.done()) begin
      hold <= 1'b1;
      cycles(48);
      left = beat_count - u_mac.beats;
      if (left > CREDITS && u_mac.credit_count != 0) begin
        fail($sformatf("slice holds %0d credits and %0d beats to send after a stall",
                       u_mac.credit_count, left));
      end
      hold <= 1'b0;
      state = next_random(state);
      delay_max <= int'(state[1:0]);
      interval <= int'(state[3:2]);
      cycles(8 + int'(state[9:4] % 48));
    end
    hold <= 1'b0;
    cycles(64);
    if (u_mac.same_cycle == 0) begin
      fail("no credit arrived in a cycle with a send");
    end
    $display("credits returned with a send in %0d cycles", u_mac.same_cycle);
    if (stat_err[3]) begin
      fail("CREDIT_OVERFLOW set with every credit paid for");
    end

    extra_credit <= 1'b1;
    @(posedge clk);
    extra_credit <= 1'b0;
    cycles(8);
    if (!stat_err[3]) begin
      fail("credit at a full counter did not set CREDIT_OVERFLOW");
    end
    expected_errors = expected_errors | ERR_CREDIT_OVERFLOW;
    final_checks();
  endtask

  // WATCHDOG
  initial begin
    #(200us);
    fail("watchdog");
    finish();
  end

  // MAIN
  initial begin
    real period;
    int  value;

    if ($value$plusargs("period_ns=%f", period)) begin
      period_ns = period;
    end
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("seed=%d", value)) begin
      seed = 32'(value);
    end
    case (test)
      "backpressure", "reset": case_name = "layer_switch";
      "credit":                case_name = "workload";
      default:                 case_name = test;
    endcase
    void'($value$plusargs("case=%s", case_name));
    $display("test %s, case %s, seed %0d, clock %0.3f ns", test, case_name, seed, period_ns);

    load_case();
    apply_reset(16);

    case (test)
      "workload":     test_workload();
      "latency":      test_latency();
      "big_layer":    test_big_layer();
      "backpressure": test_backpressure();
      "reset":        test_reset();
      "credit":       test_credit();
      "layer_switch", "malformed", "skewed", "truncated": run_stream();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish();
  end

endmodule
