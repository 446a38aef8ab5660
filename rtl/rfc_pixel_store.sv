// Eight pixel banks with fill writes ahead of window reads.
module rfc_pixel_store
  import rfc_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,

  // READ
  input  logic                      read_issue,
  input  logic [PIX_BANKS-1:0][7:0] read_addr,
  input  window_t                   read_window,

  // FILL
  input  logic                      fill_write,
  input  logic [7:0]                fill_slot,
  input  logic [511:0]              fill_data,

  // READ RETURN
  output logic [511:0]              read_data,
  output logic                      read_data_valid,
  output window_t                   read_data_window,

  // MBIST
  input  bist_t                     bist,
  output logic [PIX_BANKS-1:0]      bist_fail
);

  // BANKS
  logic                      bank_enable;
  logic [PIX_BANKS-1:0][7:0] bank_addr;

  assign bank_enable = fill_write | read_issue;

  for (genvar bank = 0; bank < PIX_BANKS; bank++) begin : g_bank
    assign bank_addr[bank] = fill_write ? fill_slot : read_addr[bank];

    rfc_sram_256x64 u_sram (
      .clk       (clk),
      .ce        (bank_enable),
      .we        (fill_write),
      .addr      (bank_addr[bank]),
      .wdata     (fill_data[64*bank +: 64]),
      .rdata     (read_data[64*bank +: 64]),
      .bist      (bist),
      .bist_fail (bist_fail[bank])
    );
  end

  // READ RETURN
  // Valid and selects follow the banks' one-cycle read latency.
  always_ff @(posedge clk) begin
    if (reset)
      read_data_valid <= 1'b0;
    else
      read_data_valid <= read_issue;
  end

  always_ff @(posedge clk) begin
    read_data_window <= read_window;
  end

endmodule
