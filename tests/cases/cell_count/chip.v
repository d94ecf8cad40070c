module chip(clk, d, q);
  input clk;
  input d;
  output q;
  wire q0;
  block u_block_0 (
    .clk(clk),
    .d(d),
    .q(q0)
  );
  block u_block_1 (
    .clk(clk),
    .d(q0),
    .q(q)
  );
  NAND2x1_ASAP7_75t_R _7_ (
    .A(d),
    .B(q0)
  );
endmodule
