// Self-checking testbench of the slice against the reference model's cases.
module wdec_slice_tb;

  import wdec_tb_pkg::*;

  // A slice that registers rst_n once before its fan-out would need 1 here.
  localparam int RESET_GRACE = 0;
  localparam int WINDOW_SKIP = 64;       // beats left out at each end of a rate window
  localparam int LAYERS_MAX = 16;
  localparam int SLICE_EDGES = 7;        // link register to weight-bus register
  localparam int HEADER_EDGES = 3;       // header taken to the second word after it, slice idle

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
  int          header_gap = 0;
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
    .header_gap     (header_gap),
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
  int         layer_count = 1;
  int         layer_end [0:LAYERS_MAX-1];   // beats sent once each layer is done
  logic [4:0] layer_errors [0:LAYERS_MAX-1];   // stat_err once the next header has closed it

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
  int          layer_stalls [0:LAYERS_MAX-1];
  int          stall_layer;
  logic [4:0]  layer_start_errors [0:LAYERS_MAX-1];   // stat_err at each layer's first beat
  int          bus_beats = 0;
  logic [4:0]  stat_err_last = 5'h00;
  logic        stat_err_known = 1'b0;
  logic [31:0] noise_state = 32'h0BAD_5EED;
  logic [WT_BITS-1:0] last_beat;
  logic        beat_held = 1'b0;      // wt_data holds a beat sent since reset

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
      for (int i = 0; i < LAYERS_MAX; i++) begin
        layer_stalls[i] = 0;
      end
    end else begin
      stat_beats <= stat_beats + int'(stat_beat);
      stat_stalls <= stat_stalls + int'(stat_stall);
      if (stat_stall) begin
        stall_layer = layer_of(u_mac.beats);
        layer_stalls[stall_layer] = layer_stalls[stall_layer] + 1;
      end
      if (stat_err_known && (stat_err_last & ~stat_err) != 5'h00) begin
        fail($sformatf("sticky stat_err fell from %h to %h", stat_err_last, stat_err));
      end
      stat_err_last <= stat_err;
      stat_err_known <= 1'b1;
    end

    // wt_data is the weight-bus register and holds its beat until the next one
    if (!rst_n) begin
      beat_held = 1'b0;
      for (int i = 0; i < LAYERS_MAX; i++) begin
        layer_start_errors[i] = 'x;
      end
    end else if (wt_valid) begin
      last_beat = wt_data;
      beat_held = 1'b1;
      for (int i = 1; i < layer_count; i++) begin
        if (bus_beats == layer_end[i-1]) begin
          layer_start_errors[i] = stat_err;
        end
      end
    end else if (beat_held && wt_data !== last_beat) begin
      fail("wt_data changed with wt_valid low");
      beat_held = 1'b0;
    end
    bus_beats = !rst_n ? 0 : bus_beats + int'(wt_valid);

    reset_edges <= rst_n ? 0 : reset_edges + 1;
    reset_done <= reset_done || (rst_n && reset_edges >= 1);

    noise_state = next_random(noise_state);
    scan_in <= noise_state[3:0];
  end

  // HELPERS
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // A layer's reads wait only until its beats are sent, and the next layer
  // starts after every one of them, so the beats sent tell the layer.
  function automatic int layer_of(input int beats);
    for (int i = 0; i < layer_count; i++) begin
      if (beats < layer_end[i]) begin
        return i;
      end
    end
    return layer_count - 1;
  endfunction

  task automatic load_case();
    string      folder;
    logic [31:0] counts [0:1];
    logic [7:0]  error_line [0:0];
    logic [39:0] ends [0:LAYERS_MAX-1];
    int          file;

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

    // Layer ends are optional, and a case without them is one layer
    for (int i = 0; i < LAYERS_MAX; i++) begin
      ends[i] = '1;
    end
    file = $fopen({folder, "layers.hex"}, "r");
    if (file != 0) begin
      $fclose(file);
      $readmemh({folder, "layers.hex"}, ends);
    end
    layer_count = 0;
    while (layer_count < LAYERS_MAX && ends[layer_count] != '1) begin
      layer_end[layer_count] = int'(ends[layer_count][31:0]);
      layer_errors[layer_count] = ends[layer_count][36:32];
      layer_count = layer_count + 1;
    end
    if (layer_count == 0) begin
      layer_end[0] = beat_count;
      layer_errors[0] = expected_errors;
      layer_count = 1;
    end
    if (layer_end[layer_count-1] != beat_count) begin
      fail($sformatf("case %s: layers end at beat %0d of %0d", case_name, layer_end[layer_count-1], beat_count));
    end
    u_link.load({folder, "link.hex"}, word_count);
    u_link.load_pauses({folder, "idle.hex"});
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

    // TRUNCATED_LAYER is set by the header that closes the short layer, so it
    // is known before the next layer's first beat
    for (int i = 1; i < layer_count; i++) begin
      if (layer_start_errors[i][2] !== layer_errors[i-1][2]) begin
        fail($sformatf("TRUNCATED_LAYER %b at the first beat of layer %0d, expected %b",
                       layer_start_errors[i][2], i, layer_errors[i-1][2]));
      end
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

    if (test == "late_setup") begin
      header_gap <= 40;
    end
    run_stream();

    // A header that reaches an idle slice stands one whole cycle at the head
    // and leaves at the edge after it. With the skid buffer full behind it,
    // the second word after it is taken three edges after it.
    for (int i = 1; i < word_count - 2 && header_gap > 0; i++) begin
      if (u_link.words[i][67:64] == TAG_HEADER
          && u_link.taken_cycle[i+2] - u_link.taken_cycle[i] != HEADER_EDGES) begin
        fail($sformatf("header at word %0d: the second word after it taken %0d cycles later, expected %0d",
                       i, u_link.taken_cycle[i+2] - u_link.taken_cycle[i], HEADER_EDGES));
      end
    end

    latency = u_mac.beat_cycle[0] - u_link.first_data_cycle;
    $display("first data word taken at cycle %0d, wt_valid loaded at cycle %0d",
             u_link.first_data_cycle, u_mac.beat_cycle[0]);
    $display("FIGURE slice_latency_cycles %0d", latency);
    check_first_beats();
    if (stat_stalls != 0) begin
      fail($sformatf("stat_stall high in %0d cycles with no two reads on one bank", stat_stalls));
    end
  endtask

  // The first beat of every layer leaves exactly SLICE_EDGES edges after the
  // word of its last lane, since nothing else waits there in these cases.
  task automatic check_first_beats();
    int layer;
    int first_beat;
    int latency;

    layer = -1;
    for (int i = 0; i < word_count; i++) begin
      if (u_link.words[i][67:64] == TAG_HEADER) begin
        layer = layer + 1;
        first_beat = layer == 0 ? 0 : layer_end[layer-1];
      end else if (layer >= 0 && layer < layer_count && first_beat >= 0
                   && u_link.words[i][67:64] == TAG_LANE0 + 4'(LANES - 1)) begin
        latency = u_mac.beat_cycle[first_beat] - u_link.taken_cycle[i];
        $display("layer %0d: beat %0d left %0d cycles after the word of lane %0d",
                 layer, first_beat, latency, LANES - 1);
        if (latency != SLICE_EDGES) begin
          fail($sformatf("layer %0d: beat %0d took %0d cycles from its last lane word, expected %0d",
                         layer, first_beat, latency, SLICE_EDGES));
        end
        first_beat = -1;
      end
    end
  endtask

  // In the parity case's layers the two lanes of one copy read one bank, one
  // copy at a time, so with the oldest read first a beat leaves every second
  // cycle. The last layer has no two reads on one bank.
  task automatic test_parity();
    int first;
    int uneven;

    run_stream();
    for (int i = 0; i < layer_count; i++) begin
      first = i == 0 ? 0 : layer_end[i-1];
      uneven = 0;
      for (int beat = first + 16; beat < layer_end[i] - 8; beat++) begin
        if (u_mac.beat_cycle[beat] - u_mac.beat_cycle[beat-1] != 2) begin
          uneven = uneven + 1;
        end
      end
      $display("layer %0d: stat_stall high in %0d cycles, %0d beats not two cycles apart", i, layer_stalls[i], uneven);
      if (i < layer_count - 1 && layer_stalls[i] == 0) begin
        fail($sformatf("layer %0d: no stat_stall while two lanes of one copy read one bank", i));
      end
      if (i < layer_count - 1 && uneven != 0) begin
        fail($sformatf("layer %0d: %0d beats not two cycles apart on one bank, oldest reads first", i, uneven));
      end
      if (i == layer_count - 1 && layer_stalls[i] != 0) begin
        fail($sformatf("layer %0d: stat_stall high with no two reads on one bank", i));
      end
    end
  endtask

  // Each pause of the case stands ahead of a layer's last GROUP word. The
  // case tests the drain only while every earlier beat has left before that
  // word and the next header is taken at the very next edge, so both are
  // checked as well.
  task automatic test_group_header();
    int layer;
    int first_beat;
    int group_beats;
    int group_words;
    int beat;
    int left;
    int pauses;

    run_stream();

    layer = -1;
    pauses = 0;
    for (int i = 0; i < word_count; i++) begin
      if (u_link.words[i][67:64] == TAG_HEADER) begin
        layer = layer + 1;
        first_beat = layer == 0 ? 0 : layer_end[layer-1];
        group_beats = int'(u_link.words[i][31:24]) + 1;
        group_words = 0;
      end else if (u_link.words[i][67:64] == TAG_GROUP) begin
        group_words = group_words + 1;
      end
      if (u_link.idle_before[i] == 0) begin
        continue;
      end

      pauses = pauses + 1;
      if (u_link.words[i][67:64] != TAG_GROUP || i + 1 >= word_count
          || u_link.words[i+1][67:64] != TAG_HEADER) begin
        fail($sformatf("pause ahead of word %0d, which is not a layer's last GROUP word", i));
        continue;
      end

      // Beat cycles tell nothing once a beat is missing, which has failed already
      if (u_link.sent <= i + 1 || u_mac.beats != beat_count) begin
        continue;
      end

      // First beat of the two groups that the word carries
      beat = first_beat + 2 * (group_words - 1) * group_beats;
      left = beat > 0 ? u_mac.beat_cycle[beat-1] : -1;
      $display("layer %0d: GROUP word %0d for beat %0d taken at cycle %0d, beat %0d left at cycle %0d, header taken at cycle %0d",
               layer, i, beat, u_link.taken_cycle[i], beat - 1, left, u_link.taken_cycle[i+1]);
      if (left >= u_link.taken_cycle[i]) begin
        fail($sformatf("layer %0d: beat %0d left at cycle %0d, not before GROUP word %0d at cycle %0d",
                       layer, beat - 1, left, i, u_link.taken_cycle[i]));
      end
      if (u_link.taken_cycle[i+1] - u_link.taken_cycle[i] != 1) begin
        fail($sformatf("layer %0d: header taken %0d cycles after the GROUP word ahead of it, expected 1",
                       layer, u_link.taken_cycle[i+1] - u_link.taken_cycle[i]));
      end
    end
    if (pauses == 0) begin
      fail($sformatf("case %s holds no pause", case_name));
    end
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
    case_name = default_case(test);
    void'($value$plusargs("case=%s", case_name));
    $display("test %s, case %s, seed %0d, clock %0.3f ns", test, case_name, seed, period_ns);

    load_case();
    apply_reset(16);

    run_test();

    // A second test may follow on a fresh reset
    if ($value$plusargs("then=%s", test)) begin
      link_enable <= 1'b0;
      gap_percent <= 0;
      header_gap <= 0;
      delay_min <= 0;
      delay_max <= 0;
      interval <= 0;
      hold <= 1'b0;
      offer_in_reset <= 1'b0;
      case_name = default_case(test);
      $display("then test %s, case %s", test, case_name);
      load_case();
      apply_reset(16);
      run_test();
    end
    finish();
  end

  function automatic string default_case(input string name);
    case (name)
      "backpressure", "reset": return "layer_switch";
      "credit":                return "workload";
      default:                 return name;
    endcase
  endfunction

  task automatic run_test();
    case (test)
      "workload":     test_workload();
      "latency", "late_setup": test_latency();
      "big_layer":    test_big_layer();
      "backpressure": test_backpressure();
      "reset":        test_reset();
      "credit":       test_credit();
      "parity":       test_parity();
      "group_header": test_group_header();
      "layer_switch", "malformed", "skewed", "truncated", "dry_lane", "code_order": run_stream();
      default: fail($sformatf("unknown test %s", test));
    endcase
  endtask

endmodule
