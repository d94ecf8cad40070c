// Group-parameter fetch from two pages of 256 group words, loaded from the link ahead of the beats.
module wdec_group_fetch
  import wdec_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   layer_start,
  input  logic [BEATS_BITS-1:0]  start_beats,      // header field, valid with layer_start
  input  logic [7:0]             group_beats_m1,

  // LINK SIDE
  input  logic                   push,
  input  logic [WORD_BITS-1:0]   word,
  output logic                   room,

  // BEAT SIDE
  input  logic                   launch,
  output logic                   group_valid,
  output logic [3:0]             group_residual,
  output logic [7:0]             group_scale,
  output logic                   group_coming,
  output logic                   busy
);

  localparam int FIFO_DEPTH = 8;
  localparam int FIFO_BITS  = $clog2(FIFO_DEPTH);

  logic [1:0][WORD_BITS-1:0]           stage_data;
  logic [1:0]                          stage_count;
  logic                                stage_read;
  logic                                stage_write;
  logic                                write_high;
  logic                                write_done;
  logic [31:0]                         write_data;
  logic                                write_used;
  logic                                write_go;
  logic                                write_wrap;
  logic [7:0]                          write_count;
  logic                                write_page;
  logic [BEATS_BITS-1:0]               beats_left;      // beats from the next group to write on
  logic [BEATS_BITS:0]                 beats_after;

  logic                                loaded;
  logic                                fifo_space;
  logic                                forward;
  logic                                read_go;
  logic                                read_step;
  logic                                read_wrap;
  logic [7:0]                          read_count;
  logic                                read_page;
  logic [1:0]                          pages_ahead;
  logic                                in_flight;
  logic                                in_flight_page;
  logic                                in_flight_forward;
  logic [GROUP_FIELD-1:0]              forward_data;
  logic [1:0]                          page_read;
  logic [1:0]                          page_write;
  logic [1:0][31:0]                    page_data;

  logic [FIFO_DEPTH-1:0][GROUP_FIELD-1:0] fifo_data;
  logic [FIFO_BITS:0]                  fifo_count;
  logic [FIFO_BITS-1:0]                fifo_read;
  logic [FIFO_BITS-1:0]                fifo_write;
  logic                                fifo_empty;
  logic                                group_done;
  logic                                group_load;
  logic [7:0]                          beat_in_group;

  // STAGING
  // A link word holds two groups, written one a cycle, low half first. Two link
  // words are staged so that a run of group words keeps the writer busy every cycle.
  assign room = stage_count != 2'd2;
  assign write_data = write_high ? stage_data[stage_read][63:32] : stage_data[stage_read][31:0];
  assign write_done = (stage_count != 2'd0) & (write_go | ~write_used) & write_high;

  always_ff @(posedge clk) begin
    if (push) begin
      stage_data[stage_write] <= word;
    end
  end

  // READER
  // Pages follow bit 8 of the group number, and pages_ahead counts how many pages the
  // writer is ahead of the reader. The reader has the macro first. A group that the
  // reader is waiting for is taken from the write data instead, because the stream
  // brings group words only just ahead of their beats and the reads would otherwise
  // halve the write rate of small groups.
  assign loaded = (pages_ahead != 2'd0) | (write_count > read_count);
  assign fifo_space = fifo_count + (FIFO_BITS+1)'(in_flight) < (FIFO_BITS+1)'(FIFO_DEPTH);
  assign read_go = loaded & fifo_space;
  assign forward = ~loaded & fifo_space & write_go;
  assign read_step = read_go | forward;
  assign read_wrap = read_step & (read_count == 8'hFF);

  // WRITER
  // A group beyond the layer's last beat is dropped, and a write into the page that
  // the reader is still in waits until the reader has left it.
  assign beats_after = {1'b0, beats_left} - {{(BEATS_BITS-7){1'b0}}, group_beats_m1} - 1'b1;
  assign write_go = (stage_count != 2'd0) & write_used & ~pages_ahead[1]
                  & ~(read_go & (read_page == write_page));
  assign write_wrap = write_go & (write_count == 8'hFF);

  always_ff @(posedge clk) begin
    if (reset | layer_start) begin
      stage_count <= 2'd0;
      stage_read <= 1'b0;
      stage_write <= 1'b0;
      write_high <= 1'b0;
      write_count <= 8'd0;
      write_page <= 1'b0;
      beats_left <= reset ? '0 : start_beats;
      write_used <= ~reset & (start_beats != '0);
      read_count <= 8'd0;
      read_page <= 1'b0;
      pages_ahead <= 2'd0;
      in_flight <= 1'b0;
    end else begin
      stage_count <= stage_count + {1'b0, push} - {1'b0, write_done};
      stage_read <= stage_read ^ write_done;
      stage_write <= stage_write ^ push;
      if ((stage_count != 2'd0) & (write_go | ~write_used)) begin
        write_high <= ~write_high;
      end
      if (write_go) begin
        write_count <= write_count + 8'd1;
        beats_left <= beats_after[BEATS_BITS] ? '0 : beats_after[BEATS_BITS-1:0];
        write_used <= ~beats_after[BEATS_BITS] & (beats_after[BEATS_BITS-1:0] != '0);
      end
      write_page <= write_page ^ write_wrap;
      if (read_step) begin
        read_count <= read_count + 8'd1;
      end
      read_page <= read_page ^ read_wrap;
      pages_ahead <= pages_ahead + {1'b0, write_wrap} - {1'b0, read_wrap};
      in_flight <= read_step;
    end
  end

  always_ff @(posedge clk) begin
    if (read_step) begin
      in_flight_page <= read_page;
      in_flight_forward <= forward;
      forward_data <= write_data[GROUP_FIELD-1:0];
    end
  end

  // PAGES
  assign page_read = {read_go & read_page, read_go & ~read_page};
  assign page_write = {write_go & write_page, write_go & ~write_page};

  wdec_sram_256x32 u_page0 (
    .clk        (clk),
    .enable     (page_read[0] | page_write[0]),
    .write      (page_write[0]),
    .address    (page_read[0] ? read_count : write_count),
    .write_data (write_data),
    .read_data  (page_data[0])
  );

  wdec_sram_256x32 u_page1 (
    .clk        (clk),
    .enable     (page_read[1] | page_write[1]),
    .write      (page_write[1]),
    .address    (page_read[1] ? read_count : write_count),
    .write_data (write_data),
    .read_data  (page_data[1])
  );

  // GROUP FIFO AND CURRENT GROUP
  // The group of the next beat stands in a register of its own, so the launch and
  // the residual lookup start from flops.
  assign fifo_empty = fifo_count == '0;
  assign group_done = launch & (beat_in_group == group_beats_m1);
  assign group_load = ~fifo_empty & (~group_valid | group_done);
  // A staged word that is still to be written is on its way too.
  assign group_coming = group_valid | ~fifo_empty | in_flight | loaded
                      | ((stage_count != 2'd0) & write_used);
  assign busy = ((stage_count != 2'd0) & (~write_used | ~pages_ahead[1])) | read_step | in_flight;

  always_ff @(posedge clk) begin
    if (in_flight) begin
      fifo_data[fifo_write] <= in_flight_forward ? forward_data : page_data[in_flight_page][GROUP_FIELD-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (group_load) begin
      group_residual <= fifo_data[fifo_read][3:0];
      group_scale <= fifo_data[fifo_read][11:4];
    end
  end

  always_ff @(posedge clk) begin
    if (reset | layer_start) begin
      fifo_count <= '0;
      fifo_read <= '0;
      fifo_write <= '0;
      group_valid <= 1'b0;
      beat_in_group <= 8'd0;
    end else begin
      fifo_count <= fifo_count + (FIFO_BITS+1)'(in_flight) - (FIFO_BITS+1)'(group_load);
      fifo_read <= fifo_read + FIFO_BITS'(group_load);
      fifo_write <= fifo_write + FIFO_BITS'(in_flight);
      group_valid <= group_load | (group_valid & ~group_done);
      if (launch) begin
        beat_in_group <= group_done ? 8'd0 : beat_in_group + 8'd1;
      end
    end
  end

endmodule
