// Synchronous active-high reset from an asynchronous active-low pin.
module rfc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic rst_n_sync;

  rfc_sync #(
    .STAGES (2)
  ) u_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (rst_n_sync)
  );

  // OUTPUT REGISTER
  // The extra stage gives a clean flop output to fan out, and places the
  // reset edge two to three cycles after the pin.
  always_ff @(posedge clk) begin
    reset <= ~rst_n_sync;
  end

endmodule
