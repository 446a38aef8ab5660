diff -ruN a/rtl/rfc_pixel_store.sv b/rtl/rfc_pixel_store.sv
--- a/rtl/rfc_pixel_store.sv
+++ b/rtl/rfc_pixel_store.sv
@@ -4,6 +4,7 @@
 (
   input  logic                      clk,
   input  logic                      reset,
+  input  logic                      scan_shift,
 
   // READ
   input  logic                      read_issue,
@@ -36,6 +37,7 @@
 
     rfc_sram_256x64 u_sram (
       .clk       (clk),
+      .scan_shift (scan_shift),
       .ce        (bank_enable),
       .we        (fill_write),
       .addr      (bank_addr[bank]),
diff -ruN a/rtl/rfc_sram_256x64.sv b/rtl/rfc_sram_256x64.sv
--- a/rtl/rfc_sram_256x64.sv
+++ b/rtl/rfc_sram_256x64.sv
@@ -3,6 +3,7 @@
   import rfc_pkg::*;
 (
   input  logic        clk,
+  input  logic        scan_shift,
   input  logic        ce,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -18,8 +19,10 @@
   logic [7:0]  macro_addr;
   logic [63:0] macro_wdata;
 
-  assign macro_ce    = bist.active ? bist.ce : ce;
-  assign macro_we    = bist.active ? bist.we : we;
+  // Scan shift holds the macro idle: its enables come from chain flops that
+  // hold shift data, and an access would add to the shift edge's current.
+  assign macro_ce    = ~scan_shift & (bist.active ? bist.ce : ce);
+  assign macro_we    = ~scan_shift & (bist.active ? bist.we : we);
   assign macro_addr  = bist.active ? bist.addr[7:0] : addr;
   assign macro_wdata = bist.active ? {64{bist.data}} : wdata;
 
diff -ruN a/rtl/rfc_sram_32x46.sv b/rtl/rfc_sram_32x46.sv
--- a/rtl/rfc_sram_32x46.sv
+++ b/rtl/rfc_sram_32x46.sv
@@ -3,6 +3,7 @@
   import rfc_pkg::*;
 (
   input  logic        clk,
+  input  logic        scan_shift,
   input  logic        ce,
   input  logic        we,
   input  logic [4:0]  addr,
@@ -18,8 +19,10 @@
   logic [4:0]  macro_addr;
   logic [45:0] macro_wdata;
 
-  assign macro_ce    = bist.active ? bist.ce : ce;
-  assign macro_we    = bist.active ? bist.we : we;
+  // Scan shift holds the macro idle: its enables come from chain flops that
+  // hold shift data, and an access would add to the shift edge's current.
+  assign macro_ce    = ~scan_shift & (bist.active ? bist.ce : ce);
+  assign macro_we    = ~scan_shift & (bist.active ? bist.we : we);
   assign macro_addr  = bist.active ? bist.addr[4:0] : addr;
   assign macro_wdata = bist.active ? {46{bist.data}} : wdata;
 
diff -ruN a/rtl/rfc_tag_lookup.sv b/rtl/rfc_tag_lookup.sv
--- a/rtl/rfc_tag_lookup.sv
+++ b/rtl/rfc_tag_lookup.sv
@@ -6,6 +6,7 @@
 ) (
   input  logic                                clk,
   input  logic                                reset,
+  input  logic                                scan_shift,
 
   // LOOKUP FROM THE CLAMP
   input  logic                                lookup_valid,
@@ -124,6 +125,7 @@
 
     rfc_sram_32x46 u_tag_bank (
       .clk       (clk),
+      .scan_shift (scan_shift),
       .ce        (tag_enable[bank]),
       .we        (tag_write[bank]),
       .addr      (tag_address[bank]),
diff -ruN a/rtl/rfc_top.sv b/rtl/rfc_top.sv
--- a/rtl/rfc_top.sv
+++ b/rtl/rfc_top.sv
@@ -90,6 +90,11 @@
   // Chains are stitched by the flow behind scan_mode gates.
   assign scan_out = '0;
 
+  // The SRAM macros hold no scan data: they stay idle while the chains shift.
+  logic scan_shift;
+
+  assign scan_shift = scan_mode & scan_en;
+
   // RESETS
   logic reset;
   logic lite_reset;
@@ -239,6 +244,7 @@
   ) u_tag_lookup (
     .clk            (clk_group[0]),
     .reset          (reset),
+    .scan_shift     (scan_shift),
     .lookup_valid   (lookup_valid),
     .lookup_ready   (lookup_ready),
     .lookup_need    (lookup_need),
@@ -354,6 +360,7 @@
   rfc_pixel_store u_pixel_store (
     .clk              (clk_group[0]),
     .reset            (reset),
+    .scan_shift       (scan_shift),
     .read_issue       (read_issue),
     .read_addr        (read_addr),
     .read_window      (read_window),
