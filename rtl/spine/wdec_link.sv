// One spine link: the FIFO at the splitter and the edge station at the slice.
module wdec_link
  import wdec_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,

  input  logic                 write,
  input  logic [WORD_BITS-1:0] write_data,
  input  logic [TAG_BITS-1:0]  write_tag,
  output logic                 room,

  output logic                 lnk_valid,
  output logic [WORD_BITS-1:0] lnk_data,
  output logic [TAG_BITS-1:0]  lnk_tag,
  input  logic                 lnk_ready
);

  logic                 send;
  logic [WORD_BITS-1:0] send_data;
  logic [TAG_BITS-1:0]  send_tag;
  logic                 credit_return;

  wdec_link_fifo u_fifo (
    .clk           (clk),
    .reset_n       (reset_n),
    .write         (write),
    .write_data    (write_data),
    .write_tag     (write_tag),
    .room          (room),
    .send          (send),
    .send_data     (send_data),
    .send_tag      (send_tag),
    .credit_return (credit_return)
  );

  wdec_edge_station u_station (
    .clk           (clk),
    .reset_n       (reset_n),
    .in_valid      (send),
    .in_data       (send_data),
    .in_tag        (send_tag),
    .credit_return (credit_return),
    .lnk_valid     (lnk_valid),
    .lnk_data      (lnk_data),
    .lnk_tag       (lnk_tag),
    .lnk_ready     (lnk_ready)
  );

endmodule
