deliberate test bug: the framing error pulse is not stretched over two clk cycles (framing_level <= framing_error), so a lite_clk edge can miss it
Generated from eco/faults/framing_no_stretch.patch by make shiftgate-faults, for release 1.2's copy of the RTL.
Planted by sign-off's faults check; test=axi_error of the bench must fail on it.

--- a/build/shiftgate/src/rtl/rfc_config.sv
+++ b/build/shiftgate/src/rtl/rfc_config.sv
@@ -377,7 +377,7 @@
       framing_level <= 1'b0;
     end else begin
       framing_delay <= framing_error;
-      framing_level <= framing_error | framing_delay;
+      framing_level <= framing_error;
     end
   end
 
