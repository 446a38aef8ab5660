// 256-word by 64-bit SRAM with the memory BIST input select and compare.
module rfc_sram_256x64
  import rfc_pkg::*;
(
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  bist_t       bist,
  output logic        bist_fail
);

  // MACRO INPUTS
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;

  assign macro_ce    = bist.active ? bist.ce : ce;
  assign macro_we    = bist.active ? bist.we : we;
  assign macro_addr  = bist.active ? bist.addr[7:0] : addr;
  assign macro_wdata = bist.active ? {64{bist.data}} : wdata;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // BIST COMPARE
  logic mismatch;

  assign mismatch = rdata != {64{bist.expect_bit}};

  always_ff @(posedge clk) begin
    if (bist.clear)
      bist_fail <= 1'b0;
    else if (bist.check & mismatch)
      bist_fail <= 1'b1;
  end

endmodule
