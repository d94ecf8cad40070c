// APB register file, which never waits on the core clock.
module wdec_apb_regs
  import wdec_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,               // synchronized apb_presetn
  input  logic              pll_control_reset_n,   // synchronized rst_n

  // APB
  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [11:0]       apb_paddr,
  input  logic [31:0]       apb_pwdata,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,

  // STATUS FROM OTHER DOMAINS
  input  logic [31:0]       layers_gray,
  input  logic [31:0]       beats_gray [SLICES],
  input  logic [31:0]       stalls_gray [SLICES],
  input  logic [ERR_BITS-1:0] slice_errors [SLICES],
  input  logic              held_in_reset,
  input  logic              pll_lock,
  input  logic              core_reset_n,

  // PLL CONTROL
  output logic              pll_run,
  output logic              pll_enable,
  output logic [3:0]        pll_ref_div,
  output logic [7:0]        pll_fb_div
);

  localparam logic [31:0] ID_VALUE = 32'h5744_0100;

  localparam logic [9:0] WORD_ID         = 10'h000;
  localparam logic [9:0] WORD_PLL_RUN    = 10'h001;
  localparam logic [9:0] WORD_PLL_CFG    = 10'h002;
  localparam logic [9:0] WORD_PLL_STATUS = 10'h003;
  localparam logic [9:0] WORD_LAYERS     = 10'h004;

  logic [31:0]         layers_synced;
  logic [31:0]         beats_synced [SLICES];
  logic [31:0]         stalls_synced [SLICES];
  logic [ERR_BITS-1:0] errors_synced [SLICES];
  logic                held_synced;
  logic                lock_synced;
  logic                core_reset_n_synced;

  logic [9:0]          word_address;
  logic [2:0]          slice_index;
  logic                slice_block;
  logic                is_run;
  logic                is_cfg;
  logic                is_counter;
  logic                mapped;
  logic                refused;
  logic [31:0]         gray_selected;
  logic [31:0]         binary_selected;
  logic [31:0]         read_value;
  logic                request;
  logic                complete;
  logic                write_run;
  logic                write_cfg;

  // SYNCHRONIZERS
  // Counters cross as Gray code, so a sample taken while one of them moves is
  // either the old or the new count.
  wdec_sync #(.WIDTH(32)) u_layers_sync (
    .clk      (clk),
    .clear_n  (1'b1),
    .data_in  (layers_gray),
    .data_out (layers_synced)
  );

  for (genvar slice = 0; slice < SLICES; slice++) begin : slice_syncs
    wdec_sync #(.WIDTH(32)) u_beats_sync (
      .clk      (clk),
      .clear_n  (1'b1),
      .data_in  (beats_gray[slice]),
      .data_out (beats_synced[slice])
    );

    wdec_sync #(.WIDTH(32)) u_stalls_sync (
      .clk      (clk),
      .clear_n  (1'b1),
      .data_in  (stalls_gray[slice]),
      .data_out (stalls_synced[slice])
    );

    wdec_sync #(.WIDTH(ERR_BITS)) u_errors_sync (
      .clk      (clk),
      .clear_n  (1'b1),
      .data_in  (slice_errors[slice]),
      .data_out (errors_synced[slice])
    );
  end

  wdec_sync #(.WIDTH(3)) u_status_sync (
    .clk      (clk),
    .clear_n  (1'b1),
    .data_in  ({core_reset_n, pll_lock, held_in_reset}),
    .data_out ({core_reset_n_synced, lock_synced, held_synced})
  );

  // ADDRESS DECODE
  assign word_address = apb_paddr[11:2];
  assign slice_block = apb_paddr[11:7] == 5'b00010;
  assign slice_index = apb_paddr[6:4];
  assign is_run = word_address == WORD_PLL_RUN;
  assign is_cfg = word_address == WORD_PLL_CFG;
  assign is_counter = word_address == WORD_LAYERS || (slice_block && apb_paddr[3] == 1'b0);
  assign mapped = word_address == WORD_ID
               || is_run
               || is_cfg
               || word_address == WORD_PLL_STATUS
               || word_address == WORD_LAYERS
               || (slice_block && apb_paddr[3:2] != 2'b11);

  // WRITE REFUSAL
  // The whole decision is taken here from APB-domain flops and synchronized
  // status. A divider write needs RUN at 0 and the PLL seen held in reset.
  always_comb begin
    refused = !mapped;
    if (apb_pwrite) begin
      if (!is_run && !is_cfg) begin
        refused = 1'b1;
      end
      if ((is_run || is_cfg) && !pll_control_reset_n) begin
        refused = 1'b1;
      end
      if (is_cfg && (pll_run || !held_synced)) begin
        refused = 1'b1;
      end
    end
  end

  // READ DATA
  always_comb begin
    gray_selected = layers_synced;
    if (slice_block && apb_paddr[2]) begin
      gray_selected = stalls_synced[slice_index];
    end else if (slice_block) begin
      gray_selected = beats_synced[slice_index];
    end
  end

  // Prefix form of the conversion, five XOR levels deep in place of a
  // 31-gate chain, which did not fit behind the APB input budget.
  function automatic logic [31:0] gray_to_binary(input logic [31:0] gray);
    gray_to_binary = gray;
    for (int shift = 1; shift < 32; shift = shift * 2) begin
      gray_to_binary = gray_to_binary ^ (gray_to_binary >> shift);
    end
  endfunction

  assign binary_selected = gray_to_binary(gray_selected);

  always_comb begin
    read_value = '0;
    if (is_counter) begin
      read_value = binary_selected;
    end else if (slice_block && apb_paddr[3:2] == 2'b10) begin
      read_value[ERR_BITS-1:0] = errors_synced[slice_index];
    end else begin
      case (word_address)
        WORD_ID: read_value = ID_VALUE;
        WORD_PLL_RUN: read_value[0] = pll_run;
        WORD_PLL_CFG: read_value = {8'h00, pll_fb_div, 8'h00, pll_ref_div, 3'b000, pll_enable};
        WORD_PLL_STATUS: read_value[2:0] = {!core_reset_n_synced, lock_synced, held_synced};
        default: read_value = '0;
      endcase
    end
  end

  // TRANSFER
  // The response is registered before the cycle that completes the access,
  // since the APB budget leaves no time for logic between input and output
  // pins. It is taken again in every waited cycle, so an access that starts
  // while the APB reset is still being released gets a fresh answer.
  assign apb_pready = reset_n;
  assign request = apb_psel && !(apb_penable && apb_pready);
  assign complete = apb_psel && apb_penable && apb_pready;

  always_ff @(posedge clk) begin
    if (request) begin
      apb_prdata <= read_value;
    end else if (!reset_n) begin
      apb_prdata <= '0;
    end
  end

  always_ff @(posedge clk) begin
    apb_pslverr <= request && refused;
    write_run <= request && apb_pwrite && is_run && !refused;
    write_cfg <= request && apb_pwrite && is_cfg && !refused;
  end

  // PLL CONTROL REGISTERS
  // These are reset by rst_n alone, so an APB reset leaves the PLL running.
  always_ff @(posedge clk) begin
    if (!pll_control_reset_n) begin
      pll_run <= 1'b0;
      pll_enable <= 1'b1;
      pll_ref_div <= 4'h4;
      pll_fb_div <= 8'h7F;
    end else if (complete) begin
      if (write_run) begin
        pll_run <= apb_pwdata[0];
      end
      if (write_cfg) begin
        pll_enable <= apb_pwdata[0];
        pll_ref_div <= apb_pwdata[7:4];
        pll_fb_div <= apb_pwdata[23:16];
      end
    end
  end

endmodule
