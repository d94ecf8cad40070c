// Four-state run of the top with its PLL and SRAM models, in which no control output may be unknown once its reset has acted.
module wdec_top_fourstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real APB_PERIOD   = 5.0;
  localparam real REF_PERIOD   = 26.042;
  localparam int  SLICES       = 8;
  localparam int  BEATS_MAX    = 2048;
  localparam int  CREDIT_DELAY = 4;       // core cycles from a beat to its returned credit
  localparam int  LOCK_READS   = 400;
  localparam real TRAFFIC_NS   = 20000.0;
  localparam real WATCHDOG_NS  = 60000.0;

  // REGISTER MAP
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_PLL_RUN    = 12'h004;
  localparam logic [11:0] REG_PLL_CFG    = 12'h008;
  localparam logic [11:0] REG_PLL_STATUS = 12'h00C;
  localparam logic [11:0] REG_LAYERS     = 12'h010;

  localparam int LOCKED        = 1;
  localparam int CORE_IN_RESET = 2;

  // CLOCKS
  logic apb_pclk = 1'b0;
  logic pll_ref_clk = 1'b0;

  always #(APB_PERIOD / 2.0) apb_pclk = ~apb_pclk;

  initial begin
    #(1.7);
    forever #(REF_PERIOD / 2.0) pll_ref_clk = ~pll_ref_clk;
  end

  // DUT
  logic [511:0] s_axis_tdata = '0;
  logic [31:0]  s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         fabric_clk;
  logic [263:0] wt_data [SLICES];
  logic [SLICES-1:0] wt_valid;
  logic [SLICES-1:0] wt_credit = '0;
  logic         mac_clk_south;
  logic         mac_clk_north;
  logic         core_rst_n_out;
  logic [511:0] psum_in = '0;
  logic [511:0] psum_out;
  logic         apb_presetn;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         rst_n;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  wdec_top dut (
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .fabric_clk     (fabric_clk),
    .wt0_data       (wt_data[0]),
    .wt0_valid      (wt_valid[0]),
    .wt0_credit     (wt_credit[0]),
    .wt1_data       (wt_data[1]),
    .wt1_valid      (wt_valid[1]),
    .wt1_credit     (wt_credit[1]),
    .wt2_data       (wt_data[2]),
    .wt2_valid      (wt_valid[2]),
    .wt2_credit     (wt_credit[2]),
    .wt3_data       (wt_data[3]),
    .wt3_valid      (wt_valid[3]),
    .wt3_credit     (wt_credit[3]),
    .wt4_data       (wt_data[4]),
    .wt4_valid      (wt_valid[4]),
    .wt4_credit     (wt_credit[4]),
    .wt5_data       (wt_data[5]),
    .wt5_valid      (wt_valid[5]),
    .wt5_credit     (wt_credit[5]),
    .wt6_data       (wt_data[6]),
    .wt6_valid      (wt_valid[6]),
    .wt6_credit     (wt_credit[6]),
    .wt7_data       (wt_data[7]),
    .wt7_valid      (wt_valid[7]),
    .wt7_credit     (wt_credit[7]),
    .mac_clk_south  (mac_clk_south),
    .mac_clk_north  (mac_clk_north),
    .core_rst_n_out (core_rst_n_out),
    .psum_in        (psum_in),
    .psum_out       (psum_out),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .pll_ref_clk    (pll_ref_clk),
    .rst_n          (rst_n),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // UNKNOWN OUTPUTS
  int   failures = 0;
  int   apb_checks = 0;
  int   core_checks = 0;
  logic apb_armed = 1'b0;       // APB reset has acted
  logic core_armed = 1'b0;      // core reset has acted on a running clock

  task automatic report(input string message);
    failures = failures + 1;
    if (failures <= 20) begin
      $error("%0.3f ns: %s", $realtime, message);
    end
  endtask

  // The core outputs that the asynchronous resets hold are judged on every
  // APB edge, whether the core clock runs or not, and so are the levels of
  // the forwarded clocks.
  task automatic check_held_outputs();
    if ($isunknown(core_rst_n_out)) report("core_rst_n_out is unknown");
    if ($isunknown(s_axis_tready)) report("s_axis_tready is unknown");
    if ($isunknown(wt_valid)) report($sformatf("wt_valid is %b", wt_valid));
    if ($isunknown(scan_out)) report($sformatf("scan_out is %b", scan_out));
    if ($isunknown(fabric_clk)) report("fabric_clk is unknown");
    if ($isunknown(mac_clk_south)) report("mac_clk_south is unknown");
    if ($isunknown(mac_clk_north)) report("mac_clk_north is unknown");
  endtask

  always @(apb_pclk) begin
    if (apb_armed) begin
      apb_checks = apb_checks + 1;
      if ($isunknown(apb_pready)) report("apb_pready is unknown");
      if ($isunknown(apb_pslverr)) report("apb_pslverr is unknown");
      check_held_outputs();
    end
  end

  always @(negedge fabric_clk) begin
    if (core_armed) begin
      core_checks = core_checks + 1;
      check_held_outputs();
    end
  end

  // FORWARDED CLOCKS
  int fabric_edges = 0;
  int south_edges = 0;
  int north_edges = 0;

  always @(posedge fabric_clk) fabric_edges = fabric_edges + 1;
  always @(posedge mac_clk_south) south_edges = south_edges + 1;
  always @(posedge mac_clk_north) north_edges = north_edges + 1;

  // APB
  // Requests change on falling edges, and the reply is taken a quarter period
  // before the rising edge that completes the access.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic refused);
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    #(APB_PERIOD / 4.0);
    read_data = apb_prdata;
    refused = apb_pslverr;
    if (apb_pready !== 1'b1) begin
      report($sformatf("apb_pready is %b in an access to %h", apb_pready, address));
    end
    if (!write && $isunknown(read_data)) begin
      report($sformatf("read of %h returns %h", address, read_data));
    end
    @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data);
    logic refused;
    apb_access(1'b0, address, 32'h0, read_data, refused);
  endtask

  task automatic start_pll();
    logic [31:0] status;
    logic        refused;
    int          tries;
    int          reads;

    tries = 0;
    do begin
      apb_access(1'b1, REG_PLL_RUN, 32'h1, status, refused);
      tries = tries + 1;
    end while (refused !== 1'b0 && tries < 8);
    if (refused !== 1'b0) begin
      report("PLL_RUN write refused");
    end
    reads = 0;
    do begin
      apb_read(REG_PLL_STATUS, status);
      reads = reads + 1;
    end while ((status[LOCKED] !== 1'b1 || status[CORE_IN_RESET] !== 1'b0) && reads < LOCK_READS);
    if (status[LOCKED] !== 1'b1 || status[CORE_IN_RESET] !== 1'b0) begin
      report($sformatf("PLL_STATUS reads %h after %0d reads", status, reads));
    end
  endtask

  // STREAM
  // A beat offered on a falling edge with tready high is taken on the next
  // rising edge, because tready changes only on rising edges.
  logic [547:0] beats [BEATS_MAX];
  logic [31:0]  counts [SLICES + 1];
  int           beat_count = 0;
  int           expected [SLICES];
  int           sent = 0;
  logic         sending = 1'b0;
  logic         offer_taken = 1'b0;

  always @(negedge fabric_clk) begin
    if (offer_taken) begin
      sent = sent + 1;
    end
    s_axis_tvalid = sending && sent < beat_count;
    {s_axis_tlast, s_axis_tuser, s_axis_tdata} = s_axis_tvalid ? beats[sent][544:0] : '0;
    offer_taken = s_axis_tvalid && s_axis_tready === 1'b1;
  end

  // CREDITS
  int                      received [SLICES];
  logic [CREDIT_DELAY-1:0] credit_line [SLICES];

  for (genvar n = 0; n < SLICES; n++) begin : g_credit
    wire bus_clk = n < SLICES / 2 ? mac_clk_south : mac_clk_north;

    initial begin
      received[n] = 0;
      credit_line[n] = '0;
    end

    always @(negedge bus_clk) begin
      if (wt_valid[n] === 1'b1) begin
        received[n] = received[n] + 1;
      end
      credit_line[n] = {credit_line[n][CREDIT_DELAY-2:0], wt_valid[n] === 1'b1};
      wt_credit[n] = credit_line[n][CREDIT_DELAY-1];
    end
  end

  function automatic bit traffic_done();
    for (int n = 0; n < SLICES; n++) begin
      if (received[n] < expected[n]) begin
        return 1'b0;
      end
    end
    return sent == beat_count;
  endfunction

  // STATUS REGISTERS
  task automatic read_status_registers(input bit compare_beats);
    logic [31:0] value;

    apb_read(REG_ID, value);
    apb_read(REG_PLL_RUN, value);
    apb_read(REG_PLL_CFG, value);
    apb_read(REG_PLL_STATUS, value);
    apb_read(REG_LAYERS, value);
    for (int n = 0; n < SLICES; n++) begin
      for (int kind = 0; kind < 3; kind++) begin
        apb_read(12'h100 + 12'(16 * n + 4 * kind), value);
        if (compare_beats && kind == 0 && value !== 32'(received[n])) begin
          report($sformatf("SLICE_BEATS %0d reads %h after %0d beats", n, value, received[n]));
        end
      end
    end
  endtask

  // SEQUENCE
  string   case_name = "latency";
  realtime deadline;

  initial begin
    #(WATCHDOG_NS);
    report("watchdog");
    $display("FOURSTATE FAIL: watchdog");
    $finish;
  end

  initial begin
    void'($value$plusargs("case=%s", case_name));
    for (int n = 0; n <= SLICES; n++) begin
      counts[n] = '0;
    end
    $readmemh({"tests/cases/top_", case_name, "/counts.hex"}, counts);
    beat_count = int'(counts[0]);
    for (int n = 0; n < SLICES; n++) begin
      expected[n] = int'(counts[n + 1]);
    end
    if (beat_count == 0 || beat_count > BEATS_MAX) begin
      $error("case %s has %0d stream beats", case_name, beat_count);
      $finish;
    end
    $readmemh({"tests/cases/top_", case_name, "/stream.hex"}, beats, 0, beat_count - 1);

    // Power-up with both resets asserted and no core clock.
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    repeat (4) @(posedge apb_pclk);
    apb_armed = 1'b1;
    #(23.0);
    apb_presetn = 1'b1;
    #(31.0);
    rst_n = 1'b1;
    repeat (4) @(posedge apb_pclk);

    // PLL start, then the core clock and reset.
    start_pll();
    @(negedge fabric_clk);
    core_armed = 1'b1;
    read_status_registers(1'b1);

    // Traffic from the case.
    sending = 1'b1;
    deadline = $realtime + TRAFFIC_NS;
    while (!traffic_done() && $realtime < deadline) begin
      #(10.0);
    end
    if (!traffic_done()) begin
      report($sformatf("case %s: %0d of %0d stream beats sent, slice 0 has %0d of %0d beats", case_name,
                       sent, beat_count, received[0], expected[0]));
    end
    repeat (20) @(posedge apb_pclk);
    read_status_registers(1'b1);

    // APB reset alone in mid-run.
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    repeat (4) @(posedge apb_pclk);
    #(1.3);
    apb_presetn = 1'b1;
    repeat (6) @(posedge apb_pclk);
    read_status_registers(1'b1);

    // Core and PLL reset in mid-run, then a second start.
    #(2.1);
    rst_n = 1'b0;
    core_armed = 1'b0;
    repeat (20) @(posedge apb_pclk);
    rst_n = 1'b1;
    repeat (4) @(posedge apb_pclk);
    start_pll();
    @(negedge fabric_clk);
    core_armed = 1'b1;
    repeat (20) @(posedge apb_pclk);
    read_status_registers(1'b0);

    if (fabric_edges == 0 || south_edges == 0 || north_edges == 0) begin
      report($sformatf("forwarded clocks gave %0d, %0d and %0d edges", fabric_edges, south_edges, north_edges));
    end
    $display("case %s: %0d stream beats, slice 0 sent %0d beats, %0d APB and %0d core edges judged",
             case_name, sent, received[0], apb_checks, core_checks);
    if (failures == 0 && apb_checks > 0 && core_checks > 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL: %0d unknown outputs", failures);
    end
    $finish;
  end

endmodule
