deliberate test bug: every pixel bank reads data bit 20 as 0 (a stuck-at-0 column)
Generated from eco/faults/pixel_bit_stuck_at_0.patch by make shiftgate-faults, for release 1.2's copy of the RTL.
Planted by sign-off's faults check; the MBIST run of the bench must fail on it.

--- a/build/shiftgate/src/rtl/rfc_sram_256x64.sv
+++ b/build/shiftgate/src/rtl/rfc_sram_256x64.sv
@@ -23,13 +23,17 @@
   assign macro_addr  = bist.active ? bist.addr[7:0] : addr;
   assign macro_wdata = bist.active ? {64{bist.data}} : wdata;
 
+  logic [63:0] rdata_raw;
+
+  assign rdata = rdata_raw & ~(64'd1 << 20);
+
   fakeram_256x64 u_macro (
     .clk     (clk),
     .ce_in   (macro_ce),
     .we_in   (macro_we),
     .addr_in (macro_addr),
     .wd_in   (macro_wdata),
-    .rd_out  (rdata)
+    .rd_out  (rdata_raw)
   );
 
   // BIST COMPARE
