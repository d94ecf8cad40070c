// Code table of the layer, with a limit and an offset for each code length.
module wdec_code_table
  import wdec_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        layer_start,
  input  logic                        write,
  input  logic [27:0]                 entry,        // code-table word bits [27:0]
  output logic [MAX_CODE-1:0][15:0]   limit,        // index is code length minus one
  output logic [MAX_CODE-1:0][7:0]    offset
);

  logic [3:0] length;

  assign length = entry[3:0];

  for (genvar code = 0; code < MAX_CODE; code++) begin : gen_entry
    always_ff @(posedge clk) begin
      if (reset | layer_start) begin
        limit[code] <= 16'd0;
        offset[code] <= 8'd0;
      end else if (write & (length == 4'(code + 1))) begin
        limit[code] <= entry[19:4];
        offset[code] <= entry[27:20];
      end
    end
  end

endmodule
