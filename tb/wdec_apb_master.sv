// APB requester with one transfer at a time and no idle cycle between transfers.
module wdec_apb_master #(
  parameter real PERIOD = 5.0
) (
  input  logic        pclk,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int WAIT_LIMIT = 64;

  typedef enum logic [1:0] {IDLE, SETUP, ACCESS} phase_t;

  // REQUEST AND REPLY
  logic        request = 1'b0;
  logic        request_write = 1'b0;
  logic [11:0] request_address = 12'h000;
  logic [31:0] request_data = 32'h0;
  logic [31:0] reply_data = 32'h0;
  logic        reply_error = 1'b0;
  int          completed = 0;
  int          errors = 0;
  realtime     access_time = 0.0;     // rising edge that completed the last transfer

  // BUS STATE
  phase_t      phase = IDLE;
  int          waited = 0;
  logic        sampled_ready = 1'b0;
  logic [31:0] sampled_data = 32'h0;
  logic        sampled_error = 1'b0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'h000;
    pwdata = 32'h0;
  end

  // Requests change a quarter period after the rising edge and replies are
  // sampled a quarter period before it, so the bench never acts at an edge of
  // the design's own APB clock.
  always @(negedge pclk) begin
    #(PERIOD / 4.0);
    sampled_ready = pready;
    sampled_data = prdata;
    sampled_error = pslverr;
  end

  always @(posedge pclk) begin
    if (phase == ACCESS) begin
      if (sampled_ready === 1'b1 || waited >= WAIT_LIMIT) begin
        if (sampled_ready !== 1'b1) begin
          errors = errors + 1;
          $display("ERROR apb at %0.3f ns: no pready in %0d cycles at %h", $realtime, WAIT_LIMIT, paddr);
        end
        reply_data = sampled_data;
        reply_error = sampled_error;
        access_time = $realtime;
        phase = IDLE;
        completed = completed + 1;
      end else begin
        waited = waited + 1;
      end
    end

    #(PERIOD / 4.0);
    if (phase == IDLE && request) begin
      psel = 1'b1;
      penable = 1'b0;
      pwrite = request_write;
      paddr = request_address;
      pwdata = request_write ? request_data : 32'hDEAD_BEEF;
      request = 1'b0;
      phase = SETUP;
    end else if (phase == SETUP) begin
      penable = 1'b1;
      waited = 0;
      phase = ACCESS;
    end else if (phase == IDLE) begin
      psel = 1'b0;
      penable = 1'b0;
    end
  end

  // A call in the time step of the last access edge follows it without a gap.
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error);
    int ticket;

    wait (!request && phase == IDLE);
    request_write = write;
    request_address = address;
    request_data = data;
    ticket = completed;
    request = 1'b1;
    wait (completed != ticket);
    read_data = reply_data;
    error = reply_error;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    transfer(1'b1, address, data, unused, error);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic error);
    transfer(1'b0, address, 32'h0, data, error);
  endtask

endmodule
