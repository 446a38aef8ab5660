deliberate test bug: the fill unit frames each line by m_axi_rlast again, as release 1.0 did (beat_last <= beat_accept & m_axi_rlast)
Generated from eco/faults/framing_by_rlast.patch by make shiftgate-faults, for release 1.2's copy of the RTL.
Planted by sign-off's faults check; test=axi_error of the bench must fail on it.

--- a/build/shiftgate/src/rtl/rfc_fill.sv
+++ b/build/shiftgate/src/rtl/rfc_fill.sv
@@ -54,7 +54,7 @@
     end else begin
       m_axi_rready <= 1'b1;
       beat_valid   <= beat_accept;
-      beat_last    <= beat_accept & accept_fourth;
+      beat_last    <= beat_accept & m_axi_rlast;
     end
   end
 
