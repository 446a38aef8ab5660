diff -ruN a/rtl/rfc_config.sv b/rtl/rfc_config.sv
--- a/rtl/rfc_config.sv	2026-12-25 15:54:45.138072731 +0000
+++ b/rtl/rfc_config.sv	2026-12-25 15:54:55.032216358 +0000
@@ -35,6 +35,7 @@
   output logic                 inval_valid,
   output logic [REFS-1:0]      inval_mask,
   input  logic                 fill_error,
+  input  logic                 framing_error,
 
   input  logic                 mbist_mode,
   output logic                 mbist_mode_clk,
@@ -120,10 +121,12 @@
   logic         command_applied;
   logic         apply;
   logic         status_clear;
+  logic         framing_clear;
 
   assign apply         = (write_state == WRITE_REQUEST) & command_ack & ~lite_reset;
   assign write_release = (write_state == WRITE_RESPOND) & s_axil_bready;
   assign status_clear  = (write_state == WRITE_IDLE) & aw_full & w_full & write_status & w_strb[0] & w_data[0];
+  assign framing_clear = (write_state == WRITE_IDLE) & aw_full & w_full & write_status & w_strb[0] & w_data[3];
 
   always_ff @(posedge lite_clk) begin
     if (lite_reset) begin
@@ -234,8 +237,10 @@
 
   // STATUS
   logic        error_level;
+  logic        framing_level;
   logic        idle;
   logic        status_error;
+  logic        status_framing;
   logic        status_clk_reset;
   logic        status_idle;
   logic [11:0] status_mbist_fail;
@@ -247,6 +252,15 @@
       status_error <= error_level | (status_error & ~status_clear);
   end
 
+  // STATUS bit 3 follows bit 0: sticky, cleared by writing 1, and reset by
+  // lite_rst_n only.
+  always_ff @(posedge lite_clk) begin
+    if (lite_reset)
+      status_framing <= 1'b0;
+    else
+      status_framing <= framing_level | (status_framing & ~framing_clear);
+  end
+
   always_ff @(posedge lite_clk) begin
     status_clk_reset  <= reset;
     status_idle       <= idle;
@@ -302,7 +316,7 @@
     end else if (ar_addr[11:4] == 8'h00) begin
       case (ar_addr[3:2])
         2'd0:    read_value        = ID_VALUE;
-        2'd1:    read_value[9:0]   = {mbist_fail, mbist_done, 5'b00000, status_idle, status_clk_reset, status_error};
+        2'd1:    read_value[9:0]   = {mbist_fail, mbist_done, 4'b0000, status_framing, status_idle, status_clk_reset, status_error};
         2'd2:    read_value        = '0;
         default: read_value[11:0]  = status_mbist_fail;
       endcase
@@ -353,6 +367,20 @@
     end
   end
 
+  // CLK DOMAIN: FRAMING ERROR
+  // Stretched over two clk cycles like the fill error.
+  logic framing_delay;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      framing_delay <= 1'b0;
+      framing_level <= 1'b0;
+    end else begin
+      framing_delay <= framing_error;
+      framing_level <= framing_error | framing_delay;
+    end
+  end
+
   // CLK DOMAIN: DRAIN
   // The count is only trusted after the stall has held for three cycles, because
   // req_ready falls one cycle after accept_stall and the fire pulses are registered.
diff -ruN a/rtl/rfc_fill.sv b/rtl/rfc_fill.sv
--- a/rtl/rfc_fill.sv	2026-12-25 15:54:45.138140287 +0000
+++ b/rtl/rfc_fill.sv	2026-12-25 15:54:55.031687286 +0000
@@ -1,4 +1,4 @@
-// Fill unit that assembles read bursts into tile lines and writes them to the pixel banks.
+// Fill unit that assembles read bursts into tile lines, framed by beat count, and writes them to the pixel banks.
 module rfc_fill (
   input  logic         clk,
   input  logic         clk_root,
@@ -23,7 +23,8 @@
   output logic [7:0]   fill_slot,
   output logic [511:0] fill_data,
   output logic         fill_done,
-  output logic         fill_error
+  output logic         fill_error,
+  output logic         framing_error
 );
 
   // INPUT REGISTERS
@@ -33,6 +34,17 @@
   logic         beat_last;
   logic [127:0] beat_data;
   logic [1:0]   beat_resp;
+  logic         beat_accept;
+  logic [1:0]   row_next;
+  logic         accept_fourth;
+
+  // Every burst is four beats (ARLEN 3), so a line is framed by its beat
+  // count and m_axi_rlast is only checked. The beat being accepted takes the
+  // row that the beat in the input register leaves behind (row_next), and
+  // beat_last marks the fourth. beat_last stays a register, so the line
+  // write and its wide fan-out keep their timing.
+  assign beat_accept   = m_axi_rvalid & m_axi_rready;
+  assign accept_fourth = row_next == 2'd3;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -41,11 +53,15 @@
       beat_last    <= 1'b0;
     end else begin
       m_axi_rready <= 1'b1;
-      beat_valid   <= m_axi_rvalid & m_axi_rready;
-      beat_last    <= m_axi_rvalid & m_axi_rready & m_axi_rlast;
+      beat_valid   <= beat_accept;
+      beat_last    <= beat_accept & accept_fourth;
     end
   end
 
+  // A burst is misframed when m_axi_rlast is 1 on beats 1 to 3 or 0 on
+  // beat 4. The pulse comes in the cycle that accepts the beat.
+  assign framing_error = beat_accept & (m_axi_rlast ^ accept_fourth);
+
   always_ff @(posedge clk) begin
     beat_data <= m_axi_rdata;
     beat_resp <= m_axi_rresp;
@@ -60,16 +76,18 @@
   assign beat_error = beat_resp != 2'b00;
   assign beat_early = beat_valid & ~beat_last;
 
+  // The row after the beat in the input register: 0 after the fourth.
+  assign row_next = beat_valid ? (beat_last ? 2'd0 : beat_row + 2'd1) : beat_row;
+
   always_ff @(posedge clk) begin
     if (reset) begin
       beat_row   <= '0;
       line_error <= 1'b0;
     end else if (beat_valid) begin
+      beat_row <= row_next;
       if (beat_last) begin
-        beat_row   <= '0;
         line_error <= 1'b0;
       end else begin
-        beat_row   <= beat_row + 1'b1;
         line_error <= line_error | beat_error;
       end
     end
diff -ruN a/rtl/rfc_top.sv b/rtl/rfc_top.sv
--- a/rtl/rfc_top.sv	2026-12-25 15:54:45.139384130 +0000
+++ b/rtl/rfc_top.sv	2026-12-25 15:54:55.032474592 +0000
@@ -112,6 +112,7 @@
   logic                 inval_valid;
   logic [REFS-1:0]      inval_mask;
   logic                 fill_error;
+  logic                 framing_error;
   logic                 req_fire;
   logic                 win_fire;
   logic                 mbist_mode_clk;
@@ -155,6 +156,7 @@
     .inval_valid    (inval_valid),
     .inval_mask     (inval_mask),
     .fill_error     (fill_error),
+    .framing_error  (framing_error),
     .mbist_mode     (mbist_mode),
     .mbist_mode_clk (mbist_mode_clk),
     .bist_done      (bist_done),
@@ -338,7 +340,8 @@
     .fill_slot     (fill_slot),
     .fill_data     (fill_data),
     .fill_done     (fill_done),
-    .fill_error    (fill_error)
+    .fill_error    (fill_error),
+    .framing_error (framing_error)
   );
 
   assign m_axi_rready = m_axi_rready_q & rst_n;
