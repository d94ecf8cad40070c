// Two-flop synchronizer, one independent chain for each bit.
module wdec_sync #(
  parameter int WIDTH     = 1,
  parameter bit CLEARABLE = 1'b0   // clear_n is read only when set
) (
  input  logic             clk,
  input  logic             clear_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  if (CLEARABLE) begin : clearable
    always_ff @(posedge clk or negedge clear_n) begin
      if (!clear_n) begin
        first_stage <= '0;
        second_stage <= '0;
      end else begin
        first_stage <= data_in;
        second_stage <= first_stage;
      end
    end
  end else begin : plain
    always_ff @(posedge clk) begin
      first_stage <= data_in;
      second_stage <= first_stage;
    end
  end

  assign data_out = second_stage;

endmodule
