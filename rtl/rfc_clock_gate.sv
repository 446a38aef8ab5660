// Clock gate with a scan test enable, built on the kit's latch-based ICG.
module rfc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_mode,
  input  logic test_enable,
  output logic gated_clk
);

  // Functional enables are forced off in scan, so only the test enable opens the gate.
  logic functional_enable;

  assign functional_enable = enable & ~scan_mode;

  // Kept although a group gate drives nothing until the flow moves flops onto it.
  (* keep *)
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (functional_enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
