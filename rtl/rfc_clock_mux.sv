// Two-input clock mux made of named kit cells, so that constraints can find it.
module rfc_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // The kit has no MUX2 in this library, so an AO22 with an inverted select takes its place.
  logic select_n;

  INVx2_ASAP7_75t_R u_select_invert (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk1),
    .A2 (select),
    .B1 (clk0),
    .B2 (select_n),
    .Y  (clk_out)
  );

endmodule
