// E4M3 adder in two pipeline stages, rounding to nearest even and saturating at 448.
module wdec_e4m3_adder (
  input  logic       clk,
  input  logic       load,         // the sum register is the weight-bus register
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] sum
);

  // ALIGN AND ADD
  logic       nan_in;
  logic       a_larger;
  logic [7:0] larger;
  logic [6:0] smaller;
  logic [3:0] larger_exponent;
  logic [3:0] smaller_exponent;
  logic [3:0] larger_significand;
  logic [3:0] smaller_significand;
  logic [3:0] distance;
  logic [20:0] shifted;
  logic [6:0] aligned;                 // four integer bits, guard, round, sticky
  logic [7:0] total;

  assign nan_in = (a[6:0] == 7'h7F) | (b[6:0] == 7'h7F);
  assign a_larger = a[6:0] >= b[6:0];
  assign larger = a_larger ? a : b;
  assign smaller = a_larger ? b[6:0] : a[6:0];

  // Subnormals take exponent 1 and no hidden bit.
  assign larger_exponent = (larger[6:3] == 4'd0) ? 4'd1 : larger[6:3];
  assign smaller_exponent = (smaller[6:3] == 4'd0) ? 4'd1 : smaller[6:3];
  assign larger_significand = {larger[6:3] != 4'd0, larger[2:0]};
  assign smaller_significand = {smaller[6:3] != 4'd0, smaller[2:0]};

  assign distance = larger_exponent - smaller_exponent;
  assign shifted = {smaller_significand, 17'd0} >> distance;
  assign aligned = {shifted[20:15], |shifted[14:0]};
  assign total = (a[7] ^ b[7]) ? {1'b0, larger_significand, 3'd0} - {1'b0, aligned}
                               : {1'b0, larger_significand, 3'd0} + {1'b0, aligned};

  logic       stage_nan;
  logic       stage_sign;
  logic       stage_negative_zero;
  logic [3:0] stage_exponent;
  logic [7:0] stage_total;

  always_ff @(posedge clk) begin
    stage_nan <= nan_in;
    stage_sign <= larger[7];
    stage_negative_zero <= a[7] & b[7];
    stage_exponent <= larger_exponent;
    stage_total <= total;
  end

  // NORMALIZE, ROUND AND PACK
  logic [2:0] leading_zeros;
  logic [2:0] left_shift;
  logic [6:0] normalized;
  logic [3:0] significand;
  logic       guard;
  logic       sticky;
  logic [4:0] exponent;
  logic [4:0] rounded;
  logic [4:0] final_exponent;
  logic [3:0] exponent_field;
  logic [2:0] mantissa;
  logic       sign;
  logic       overflow;

  always_comb begin
    leading_zeros = 3'd7;
    for (int position = 0; position < 7; position++) begin
      if (stage_total[position]) leading_zeros = 3'(6 - position);
    end
  end

  // A left shift stops at exponent 1, which leaves a subnormal result.
  assign left_shift = ({1'b0, leading_zeros} < stage_exponent) ? leading_zeros
                                                                : 3'(stage_exponent - 4'd1);
  assign normalized = stage_total[6:0] << left_shift;

  always_comb begin
    if (stage_total[7]) begin
      significand = stage_total[7:4];
      guard = stage_total[3];
      sticky = |stage_total[2:0];
      exponent = {1'b0, stage_exponent} + 5'd1;
    end else begin
      significand = normalized[6:3];
      guard = normalized[2];
      sticky = |normalized[1:0];
      exponent = {1'b0, stage_exponent} - {2'd0, left_shift};
    end
  end

  assign rounded = {1'b0, significand} + {4'd0, guard & (sticky | significand[0])};
  assign final_exponent = exponent + {4'd0, rounded[4]};
  assign exponent_field = (rounded[4] | rounded[3]) ? final_exponent[3:0] : 4'd0;
  assign mantissa = rounded[4] ? 3'd0 : rounded[2:0];
  assign overflow = final_exponent[4] | ((final_exponent[3:0] == 4'd15) & (mantissa == 3'd7));
  assign sign = (stage_total == 8'd0) ? stage_negative_zero : stage_sign;

  always_ff @(posedge clk) begin
    if (load) begin
      if (stage_nan) begin
        sum <= 8'h7F;
      end else if (overflow) begin
        sum <= {sign, 7'h7E};
      end else begin
        sum <= {sign, exponent_field, mantissa};
      end
    end
  end

endmodule
