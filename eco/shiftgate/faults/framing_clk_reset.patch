deliberate test bug: STATUS bit 3 is also reset by the clk-domain reset, so rst_n alone clears it
Generated from eco/faults/framing_clk_reset.patch by make shiftgate-faults, for release 1.2's copy of the RTL.
Planted by sign-off's faults check; test=axi_error of the bench must fail on it.

--- a/build/shiftgate/src/rtl/rfc_config.sv
+++ b/build/shiftgate/src/rtl/rfc_config.sv
@@ -255,7 +255,7 @@
   // STATUS bit 3 follows bit 0: sticky, cleared by writing 1, and reset by
   // lite_rst_n only.
   always_ff @(posedge lite_clk) begin
-    if (lite_reset)
+    if (lite_reset | reset)
       status_framing <= 1'b0;
     else
       status_framing <= framing_level | (status_framing & ~framing_clear);
