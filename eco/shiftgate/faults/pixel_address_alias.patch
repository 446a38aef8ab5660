deliberate test bug: every pixel bank ignores address bit 3, so words 8 apart alias (an address decoder fault)
Generated from eco/faults/pixel_address_alias.patch by make shiftgate-faults, for release 1.2's copy of the RTL.
Planted by sign-off's faults check; the MBIST run of the bench must fail on it.

--- a/build/shiftgate/src/rtl/rfc_sram_256x64.sv
+++ b/build/shiftgate/src/rtl/rfc_sram_256x64.sv
@@ -27,7 +27,7 @@
     .clk     (clk),
     .ce_in   (macro_ce),
     .we_in   (macro_we),
-    .addr_in (macro_addr),
+    .addr_in (macro_addr & 8'hF7),
     .wd_in   (macro_wdata),
     .rd_out  (rdata)
   );
