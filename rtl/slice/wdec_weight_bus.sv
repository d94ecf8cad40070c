// Weight-bus valid and credit counter, with the credits reserved by launched beats.
module wdec_weight_bus
  import wdec_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,          // port reset, see below
  input  logic             launch,
  input  logic             beat_load,      // wt_data loads a beat on this edge
  input  logic             wt_credit,
  output logic             wt_valid,
  output logic             stat_beat,
  output logic             credit_ok,
  output logic             credit_overflow
);

  logic [3:0] credits;        // held at the bus, as the MAC cluster sees them
  logic [3:0] unreserved;     // less the beats that are launched and not yet sent
  logic       credit_taken;

  // CREDITS
  // These follow rst_n itself rather than the slice's registered reset, so a credit
  // in the first cycle after reset is judged against a counter that is already at 8.
  assign credit_overflow = wt_credit & (credits == 4'(CREDITS)) & ~wt_valid;
  assign credit_taken = wt_credit & ~credit_overflow;
  assign credit_ok = unreserved != 4'd0;

  always_ff @(posedge clk) begin
    if (~rst_n) begin
      credits <= 4'(CREDITS);
      unreserved <= 4'(CREDITS);
    end else begin
      credits <= credits - 4'(wt_valid) + 4'(credit_taken);
      unreserved <= unreserved - 4'(launch) + 4'(credit_taken);
    end
  end

  // VALID
  always_ff @(posedge clk) begin
    wt_valid <= rst_n & beat_load;
    stat_beat <= rst_n & beat_load;
  end

endmodule
