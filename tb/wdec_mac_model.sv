// MAC-cluster end of a weight bus, which checks beats and returns credits.
module wdec_mac_model #(
  parameter int BEATS_MAX = 4096,
  parameter int WINDOW_SKIP = 64                          // beats left out at each end of the rate window
) (
  input  logic                            clk,
  input  logic                            rst_n,          // the cluster shares the core reset
  input  logic [wdec_tb_pkg::WT_BITS-1:0] wt_data,
  input  logic                            wt_valid,
  output logic                            wt_credit,
  input  logic                            hold,           // keep every credit back
  input  int                              delay_min,      // cycles from a beat to its credit
  input  int                              delay_max,
  input  int                              interval,       // fewest cycles between two credits
  input  logic                            extra_credit,   // return a credit that no beat paid for
  input  logic [31:0]                     seed,
  output int                              beats_seen,
  output int                              error_count,
  output logic                            finished,
  output realtime                         first_beat_time,
  output real                             window_rate
);

  import wdec_tb_pkg::*;

  localparam int QUEUE = 64;
  localparam int REPORTED = 8;

  // EXPECTED BEATS
  logic [WT_BITS-1:0] expected [0:BEATS_MAX-1];
  int    expected_count = 0;
  string label = "wt";

  // RESULTS
  int      beats = 0;
  int      errors = 0;
  int      cycle = 0;
  int      credit_count = CREDITS;     // the slice's counter as the bench follows it
  int      same_cycle = 0;             // credits taken in a cycle with a send
  logic    overflow = 1'b0;            // a credit reached a full counter
  int      beat_cycle [0:BEATS_MAX-1];
  realtime beat_time [0:BEATS_MAX-1];

  assign beats_seen = beats;
  assign error_count = errors;
  assign finished = expected_count > 0 && beats >= expected_count;
  assign first_beat_time = beats > 0 ? beat_time[0] : 0.0;
  assign window_rate = rate(WINDOW_SKIP, beats - 1 - WINDOW_SKIP);

  // CREDIT QUEUE
  int          due [0:QUEUE-1];
  int          head = 0;
  int          pending = 0;
  int          last_credit = -1000;
  logic [31:0] random_state = 32'd1;

  task automatic load(input string path, input int count, input string name);
    label = name;
    if (count < 1 || count > BEATS_MAX) begin
      report($sformatf("%0d expected beats in %s, outside 1 to %0d", count, path, BEATS_MAX));
      expected_count = 0;
      return;
    end
    $readmemh(path, expected, 0, count - 1);
    expected_count = count;
  endtask

  function automatic void report(input string message);
    errors = errors + 1;
    if (errors <= REPORTED) begin
      $display("ERROR %s at %0.3f ns: %s", label, $realtime, message);
    end
  endfunction

  function automatic bit done();
    return expected_count > 0 && beats >= expected_count;
  endfunction

  // Weights per lane per cycle between two beats, as all lanes move together
  function automatic real rate(input int first, input int last);
    if (first < 0 || last >= beats || last <= first) begin
      return 0.0;
    end
    return 8.0 * real'(last - first) / real'(beat_cycle[last] - beat_cycle[first]);
  endfunction

  initial begin
    wt_credit = 1'b0;
  end

  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  // RECEIVE AND RETURN
  // The model works on falling edges, where every bus signal is settled. The
  // beat on the bus now was loaded at the last rising edge, and the credit on
  // the bus now was taken at that edge too, so a credit taken with a send
  // does not pay for it. The credit driven here is taken at the next edge.
  always @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beats = 0;
      credit_count = CREDITS;
      pending = 0;
      head = 0;
      overflow = 1'b0;
      same_cycle = 0;
      random_state = seed_for(seed, 7);
      wt_credit <= extra_credit;
    end else begin
      if (wt_valid) begin
        if (credit_count == 0) begin
          report($sformatf("beat %0d sent with no credit", beats));
        end
        if (beats >= expected_count) begin
          report($sformatf("beat %0d beyond the %0d expected", beats, expected_count));
        end else if (wt_data !== expected[beats]) begin
          report($sformatf("beat %0d is %h, expected %h", beats, wt_data, expected[beats]));
        end
        if (beats < BEATS_MAX) begin
          beat_cycle[beats] = cycle;
          beat_time[beats] = $realtime;
        end
        beats = beats + 1;

        if (pending == QUEUE) begin
          report("credit queue full");
        end else begin
          random_state = next_random(random_state);
          due[(head + pending) % QUEUE] = cycle + delay_min
            + ((delay_max > delay_min) ? int'(random_state % 32'(delay_max - delay_min + 1)) : 0);
          pending = pending + 1;
        end
      end

      if (wt_credit && wt_valid) begin
        same_cycle = same_cycle + 1;
      end
      if (wt_credit && !wt_valid && credit_count == CREDITS) begin
        overflow = 1'b1;
      end
      if (wt_valid && !wt_credit) begin
        credit_count = credit_count - 1;
      end else if (!wt_valid && wt_credit && credit_count < CREDITS) begin
        credit_count = credit_count + 1;
      end

      if (extra_credit) begin
        wt_credit <= 1'b1;
      end else if (!hold && pending > 0 && due[head] <= cycle && cycle - last_credit >= interval) begin
        wt_credit <= 1'b1;
        head = (head + 1) % QUEUE;
        pending = pending - 1;
        last_credit = cycle;
      end else begin
        wt_credit <= 1'b0;
      end
    end
  end

endmodule
