// Test clock selection, group clock gates and the scan shift stagger sequencer.
module rfc_scan_ctrl (
  input  logic       clk,
  input  logic       lite_clk,
  input  logic       test_clk,
  input  logic       scan_mode,
  input  logic       scan_en,
  output logic       clk_root,
  output logic       lite_root,
  output logic [3:0] clk_group,
  output logic [3:0] lite_group,
  output logic [3:0] test_enable
);

  // ROOT MUXES
  rfc_clock_mux u_clk_mux (
    .clk0    (clk),
    .clk1    (test_clk),
    .select  (scan_mode),
    .clk_out (clk_root)
  );

  rfc_clock_mux u_lite_mux (
    .clk0    (lite_clk),
    .clk1    (test_clk),
    .select  (scan_mode),
    .clk_out (lite_root)
  );

  // STAGGER SEQUENCER
  // These four flops stay off the chains because they make the shift clocks.
  // They are cleared while scan_en is low, so that the first shift edge
  // clocks group 0 and any upset state is gone after one capture.
  logic [3:0] phase;

  always_ff @(posedge test_clk) begin
    if (!scan_en)
      phase <= 4'b0001;
    else
      phase <= {phase[2:0], phase[3]};
  end

  // Shift opens one group per edge, capture opens all groups together.
  assign test_enable = scan_en ? (phase & {4{scan_mode}}) : {4{scan_mode}};

  // GROUP GATES
  // Free-running in function; the gate forces its functional enable off in scan.
  for (genvar group = 0; group < 4; group++) begin : g_group
    rfc_clock_gate u_clk_gate (
      .clk         (clk_root),
      .enable      (1'b1),
      .scan_mode   (scan_mode),
      .test_enable (test_enable[group]),
      .gated_clk   (clk_group[group])
    );

    rfc_clock_gate u_lite_gate (
      .clk         (lite_root),
      .enable      (1'b1),
      .scan_mode   (scan_mode),
      .test_enable (test_enable[group]),
      .gated_clk   (lite_group[group])
    );
  end

endmodule
