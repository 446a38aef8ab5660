deliberate test bug: a fourth beat without m_axi_rlast is not flagged, framing_error only when m_axi_rlast is 1 on beats 1 to 3
Generated from eco/faults/framing_no_missing_rlast.patch by make shiftgate-faults, for release 1.2's copy of the RTL.
Planted by sign-off's faults check; test=axi_error of the bench must fail on it.

--- a/build/shiftgate/src/rtl/rfc_fill.sv
+++ b/build/shiftgate/src/rtl/rfc_fill.sv
@@ -60,7 +60,7 @@
 
   // A burst is misframed when m_axi_rlast is 1 on beats 1 to 3 or 0 on
   // beat 4. The pulse comes in the cycle that accepts the beat.
-  assign framing_error = beat_accept & (m_axi_rlast ^ accept_fourth);
+  assign framing_error = beat_accept & m_axi_rlast & ~accept_fourth;
 
   always_ff @(posedge clk) begin
     beat_data <= m_axi_rdata;
