deliberate test bug: STATUS bit 3 is cleared by a write of 1 to bit 0 instead of bit 3 (framing_clear decoded from w_data[0])
Generated from eco/faults/framing_clear_bit0.patch by make shiftgate-faults, for release 1.2's copy of the RTL.
Planted by sign-off's faults check; test=axi_error of the bench must fail on it.

--- a/build/shiftgate/src/rtl/rfc_config.sv
+++ b/build/shiftgate/src/rtl/rfc_config.sv
@@ -126,7 +126,7 @@
   assign apply         = (write_state == WRITE_REQUEST) & command_ack & ~lite_reset;
   assign write_release = (write_state == WRITE_RESPOND) & s_axil_bready;
   assign status_clear  = (write_state == WRITE_IDLE) & aw_full & w_full & write_status & w_strb[0] & w_data[0];
-  assign framing_clear = (write_state == WRITE_IDLE) & aw_full & w_full & write_status & w_strb[0] & w_data[3];
+  assign framing_clear = (write_state == WRITE_IDLE) & aw_full & w_full & write_status & w_strb[0] & w_data[0];
 
   always_ff @(posedge lite_clk) begin
     if (lite_reset) begin
