// Scan clock mux made of kit cells, so that constraints can name its pins.
module wdec_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_select,
  output logic muxed_clk
);

  logic functional_select;

  // The kit has no mux cell. The select is static in every mode, so an AND-OR
  // gate serves and no glitch-free switch is needed.
  INVx2_ASAP7_75t_R u_select_inverter (
    .A (test_select),
    .Y (functional_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (functional_clk),
    .A2 (functional_select),
    .B1 (test_clk),
    .B2 (test_select),
    .Y  (muxed_clk)
  );

endmodule
