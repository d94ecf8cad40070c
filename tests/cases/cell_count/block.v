module block(clk, d, q);
  input clk;
  input d;
  output q;
  wire _0_;
  wire _1_;
  wire gclk;
  NAND2x1_ASAP7_75t_R _1_ (
    .A(d),
    .B(_0_),
    .Y(_1_)
  );
  INVx1_ASAP7_75t_R _2_ (
    .A(_1_),
    .Y(q)
  );
  BUFx2_ASAP7_75t_R _3_ (
    .A(_1_),
    .Y(_0_)
  );
  DFFHQNx1_ASAP7_75t_R \count_reg[0]$_DFF_P_  (
    .CLK(gclk),
    .D(d),
    .QN(_0_)
  );
  DFFHQNx1_ASAP7_75t_R \count_reg[1]$_DFF_P_  (
    .CLK(gclk),
    .D(_0_),
    .QN(q)
  );
  DHLx1_ASAP7_75t_R gate_latch (
    .CLK(clk),
    .D(d)
  );
  ICGx1_ASAP7_75t_R clock_gate (
    .CLK(clk),
    .ENA(d),
    .GCLK(gclk)
  );
  TIELOx1_ASAP7_75t_R tie_lo (
    .L(_0_)
  );
  ram_16x8 u_ram (
    .clk(gclk)
  );
  assign q = _1_;
endmodule
