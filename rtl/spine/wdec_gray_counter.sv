// Binary event counter with a registered Gray copy for other clock domains.
module wdec_gray_counter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             increment,
  output logic [WIDTH-1:0] gray
);

  localparam int SEGMENT_BITS = 8;
  localparam int SEGMENTS     = WIDTH / SEGMENT_BITS;

  logic [WIDTH-1:0]    count;
  logic [SEGMENTS-1:1] carry_in;   // every bit below the segment is 1

  function automatic logic [WIDTH-1:0] low_ones(input int bits);
    low_ones = '0;
    for (int index = 0; index < bits; index++) begin
      low_ones[index] = 1'b1;
    end
  endfunction

  // Each 8-bit segment takes its carry from a flag registered a cycle ahead,
  // so all segments step on the same edge, the count stays exact, and no
  // carry chain spans the whole width.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
      carry_in <= '0;
      gray <= '0;
    end else begin
      if (increment) begin
        count[SEGMENT_BITS-1:0] <= count[SEGMENT_BITS-1:0] + 1'b1;
        for (int segment = 1; segment < SEGMENTS; segment++) begin
          if (carry_in[segment]) begin
            count[segment*SEGMENT_BITS +: SEGMENT_BITS] <= count[segment*SEGMENT_BITS +: SEGMENT_BITS] + 1'b1;
          end
          carry_in[segment] <= (count & low_ones(segment * SEGMENT_BITS)) == low_ones(segment * SEGMENT_BITS) - 1'b1;
        end
      end
      gray <= count ^ (count >> 1);
    end
  end

endmodule
