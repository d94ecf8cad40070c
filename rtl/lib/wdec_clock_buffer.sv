// Clock buffer cell of the kit, kept as a named instance.
module wdec_clock_buffer (
  input  logic clk,
  output logic buffered_clk
);

  BUFx12f_ASAP7_75t_R u_buffer (
    .A (clk),
    .Y (buffered_clk)
  );

endmodule
