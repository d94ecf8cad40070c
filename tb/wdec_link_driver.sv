// Edge station model that plays a case's link words into the slice.
module wdec_link_driver #(
  parameter int WORDS_MAX = 4096,
  parameter int PAUSES_MAX = 64
) (
  input  logic        clk,
  input  logic        rst_n,            // rewinds to the first word
  input  logic        enable,
  input  logic        offer_in_reset,   // keep the first word offered while in reset
  input  int          gap_percent,      // chance of an idle cycle before a word
  input  int          header_gap,       // idle cycles before every header but the first
  input  logic [31:0] seed,
  output logic [63:0] lnk_data,
  output logic [3:0]  lnk_tag,
  output logic        lnk_valid,
  input  logic        lnk_ready
);

  import wdec_tb_pkg::*;

  // WORDS
  logic [LINK_BITS-1:0] words [0:WORDS_MAX-1];
  int word_count = 0;
  int idle_before [0:WORDS_MAX-1];     // idle cycles the link keeps ahead of each word

  // PROGRESS
  int          sent = 0;               // words taken since the last reset
  int          cycle = 0;
  int          first_data_cycle = -1;  // cycle of the edge that took the first group or lane word
  int          taken_cycle [0:WORDS_MAX-1];
  logic        offered = 1'b0;         // valid as driven for the last rising edge
  logic        ready_seen = 1'b0;      // ready as the slice showed it at that edge
  logic [31:0] random_state = 32'd1;
  int          idle_run = 0;

  initial begin
    lnk_valid = 1'b0;
    lnk_tag = 4'h0;
    lnk_data = 64'h0;
  end

  task automatic load(input string path, input int count);
    if (count < 1 || count > WORDS_MAX) begin
      $display("ERROR link: %0d words in %s, outside 1 to %0d", count, path, WORDS_MAX);
      word_count = 0;
      return;
    end
    $readmemh(path, words, 0, count - 1);
    word_count = count;
  endtask

  // Pauses are optional, one line each as {cycles[15:0], word[15:0]}. Load
  // them after the words, since a pause past the last word empties the link.
  task automatic load_pauses(input string path);
    logic [31:0] pauses [0:PAUSES_MAX-1];
    int          file;

    for (int i = 0; i < WORDS_MAX; i++) begin
      idle_before[i] = 0;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      return;
    end
    $fclose(file);

    for (int i = 0; i < PAUSES_MAX; i++) begin
      pauses[i] = '1;
    end
    $readmemh(path, pauses);
    for (int i = 0; i < PAUSES_MAX && pauses[i] != '1; i++) begin
      if (int'(pauses[i][15:0]) >= word_count) begin
        $display("ERROR link: pause ahead of word %0d of %0d in %s", pauses[i][15:0], word_count, path);
        word_count = 0;
        return;
      end
      idle_before[pauses[i][15:0]] = int'(pauses[i][31:16]);
    end
  endtask

  function automatic bit done();
    return word_count > 0 && sent >= word_count;
  endfunction

  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  // OFFER AND HOLD
  // The model works on falling edges. It first settles the handshake of the
  // last rising edge, then drives the word for the next one. A word stays on
  // the link until it is taken, and the bus carries noise while valid is low.
  always @(negedge clk) begin
    logic taken;

    if (!rst_n) begin
      sent = 0;
      first_data_cycle = -1;
      idle_run = 0;
      random_state = seed_for(seed, 3);
      offered = offer_in_reset && word_count > 0;
      lnk_valid <= offered;
      {lnk_tag, lnk_data} <= words[0];
    end else begin
      taken = offered && ready_seen;
      if (taken) begin
        if (first_data_cycle < 0 && is_data_tag(words[sent][67:64])) begin
          first_data_cycle = cycle;
        end
        taken_cycle[sent] = cycle;
        sent = sent + 1;
      end

      if (!offered || taken) begin
        random_state = next_random(random_state);
        offered = enable && sent < word_count && int'(random_state % 100) >= gap_percent;
        if (offered && sent > 0 && words[sent][67:64] == TAG_HEADER && idle_run < header_gap) begin
          offered = 1'b0;
        end
        if (offered && idle_run < idle_before[sent]) begin
          offered = 1'b0;
        end
        idle_run = offered ? 0 : idle_run + 1;
        lnk_valid <= offered;
        if (offered) begin
          {lnk_tag, lnk_data} <= words[sent];
        end else begin
          random_state = next_random(random_state);
          lnk_data <= {random_state, ~random_state};
          lnk_tag <= random_state[7:4];
        end
      end
    end
    ready_seen = lnk_ready;
  end

endmodule
