deliberate test bug: the framing error pulse is not stretched over two clk cycles (framing_level <= framing_error), so a lite_clk edge can miss it
Planted by sign-off's faults check; test=axi_error of the bench must fail on it.

--- a/build/framing/src/rtl/rfc_config.sv
+++ b/build/framing/src/rtl/rfc_config.sv
@@ -377,7 +377,7 @@
       framing_level <= 1'b0;
     end else begin
       framing_delay <= framing_error;
-      framing_level <= framing_error | framing_delay;
+      framing_level <= framing_error;
     end
   end
 
