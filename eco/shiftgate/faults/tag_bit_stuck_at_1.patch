deliberate test bug: every tag bank reads data bit 45 as 1 (a stuck-at-1 column)
Generated from eco/faults/tag_bit_stuck_at_1.patch by make shiftgate-faults, for release 1.2's copy of the RTL.
Planted by sign-off's faults check; the MBIST run of the bench must fail on it.

--- a/build/shiftgate/src/rtl/rfc_sram_32x46.sv
+++ b/build/shiftgate/src/rtl/rfc_sram_32x46.sv
@@ -23,13 +23,17 @@
   assign macro_addr  = bist.active ? bist.addr[4:0] : addr;
   assign macro_wdata = bist.active ? {46{bist.data}} : wdata;
 
+  logic [45:0] rdata_raw;
+
+  assign rdata = rdata_raw | (46'd1 << 45);
+
   fakeram_32x46 u_macro (
     .clk     (clk),
     .ce_in   (macro_ce),
     .we_in   (macro_we),
     .addr_in (macro_addr),
     .wd_in   (macro_wdata),
-    .rd_out  (rdata)
+    .rd_out  (rdata_raw)
   );
 
   // BIST COMPARE
