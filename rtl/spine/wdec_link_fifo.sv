// Link FIFO at the splitter (T2), sending to its edge station against credits.
module wdec_link_fifo
  import wdec_pkg::*;
#(
  parameter int POINTER_BITS    = 2,   // depth 4
  parameter int STATION_ENTRIES = 3
) (
  input  logic                 clk,
  input  logic                 reset_n,

  // FROM THE SPLITTER
  input  logic                 write,
  input  logic [WORD_BITS-1:0] write_data,
  input  logic [TAG_BITS-1:0]  write_tag,
  output logic                 room,

  // TO THE EDGE STATION
  output logic                 send,
  output logic [WORD_BITS-1:0] send_data,
  output logic [TAG_BITS-1:0]  send_tag,
  input  logic                 credit_return
);

  localparam int DEPTH = 1 << POINTER_BITS;

  logic [WORD_BITS-1:0]  entry_data [DEPTH];
  logic [TAG_BITS-1:0]   entry_tag [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   count_next;
  logic [1:0]            credits;           // free entries in the edge station

  assign send = count != '0 && credits != '0;
  assign send_data = entry_data[read_pointer];
  assign send_tag = entry_tag[read_pointer];

  always_comb begin
    count_next = count;
    if (write && !send) begin
      count_next = count + 1'b1;
    end else if (send && !write) begin
      count_next = count - 1'b1;
    end
  end

  // STORAGE
  // The free entry at the write pointer loads on every cycle with room, so
  // the late write strobe from the splitter moves only the pointers.
  always_ff @(posedge clk) begin
    if (room) begin
      entry_data[write_pointer] <= write_data;
      entry_tag[write_pointer] <= write_tag;
    end
  end

  // POINTERS AND CREDITS
  // The credit returned by the station is registered at the station, and the
  // counter adds it a cycle later. Three station entries cover that loop, so
  // a link still moves one word a cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      room <= 1'b0;
      credits <= 2'(STATION_ENTRIES);
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (send) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count_next;
      room <= count_next != (POINTER_BITS+1)'(DEPTH);
      if (send && !credit_return) begin
        credits <= credits - 2'd1;
      end else if (credit_return && !send) begin
        credits <= credits + 2'd1;
      end
    end
  end

endmodule
