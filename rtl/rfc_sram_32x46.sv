// 32-word by 46-bit SRAM with the memory BIST input select and compare.
module rfc_sram_32x46
  import rfc_pkg::*;
(
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [4:0]  addr,
  input  logic [45:0] wdata,
  output logic [45:0] rdata,
  input  bist_t       bist,
  output logic        bist_fail
);

  // MACRO INPUTS
  logic        macro_ce;
  logic        macro_we;
  logic [4:0]  macro_addr;
  logic [45:0] macro_wdata;

  assign macro_ce    = bist.active ? bist.ce : ce;
  assign macro_we    = bist.active ? bist.we : we;
  assign macro_addr  = bist.active ? bist.addr[4:0] : addr;
  assign macro_wdata = bist.active ? {46{bist.data}} : wdata;

  fakeram_32x46 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // BIST COMPARE
  logic mismatch;

  assign mismatch = rdata != {46{bist.expect_bit}};

  always_ff @(posedge clk) begin
    if (bist.clear)
      bist_fail <= 1'b0;
    else if (bist.check & mismatch)
      bist_fail <= 1'b1;
  end

endmodule
