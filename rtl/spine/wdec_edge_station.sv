// Edge station (T3) at the slice pins: link outputs straight from flops.
module wdec_edge_station
  import wdec_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,

  // FROM THE LINK FIFO
  input  logic                 in_valid,
  input  logic [WORD_BITS-1:0] in_data,
  input  logic [TAG_BITS-1:0]  in_tag,
  output logic                 credit_return,

  // LINK
  output logic                 lnk_valid,
  output logic [WORD_BITS-1:0] lnk_data,
  output logic [TAG_BITS-1:0]  lnk_tag,
  input  logic                 lnk_ready
);

  logic [WORD_BITS-1:0] spare_data [2];
  logic [TAG_BITS-1:0]  spare_tag [2];
  logic [1:0]           spare_count;
  logic                 spare_read;
  logic                 spare_write;
  logic                 output_load;
  logic                 spare_empty;
  logic                 push;
  logic                 pop;

  // lnk_ready is a flop in the slice and is used here as it arrives. A second
  // register on it would let a third word reach the slice's two-entry skid.
  assign output_load = lnk_ready || !lnk_valid;
  assign spare_empty = spare_count == 2'd0;
  assign pop = output_load && !spare_empty;
  assign push = in_valid && !(output_load && spare_empty);

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (output_load) begin
      if (!spare_empty) begin
        lnk_data <= spare_data[spare_read];
        lnk_tag <= spare_tag[spare_read];
      end else begin
        lnk_data <= in_data;
        lnk_tag <= in_tag;
      end
    end
  end

  // SPARE ENTRIES
  always_ff @(posedge clk) begin
    if (push) begin
      spare_data[spare_write] <= in_data;
      spare_tag[spare_write] <= in_tag;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lnk_valid <= 1'b0;
      spare_count <= 2'd0;
      spare_read <= 1'b0;
      spare_write <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (output_load) begin
        lnk_valid <= !spare_empty || in_valid;
      end
      if (push) begin
        spare_write <= !spare_write;
      end
      if (pop) begin
        spare_read <= !spare_read;
      end
      if (push && !pop) begin
        spare_count <= spare_count + 2'd1;
      end else if (pop && !push) begin
        spare_count <= spare_count - 2'd1;
      end
      credit_return <= lnk_valid && lnk_ready;
    end
  end

endmodule
