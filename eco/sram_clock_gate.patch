diff -ruN a/rtl/counter_sram.sv b/rtl/counter_sram.sv
--- a/rtl/counter_sram.sv	2026-12-25 14:32:59.372834140 +0000
+++ b/rtl/counter_sram.sv	2026-12-25 14:32:59.536608998 +0000
@@ -1,5 +1,6 @@
 module counter_sram (
   input  logic clk,
+  input  logic test_enable,
   input  logic bist_select,
   input  logic ce,
   input  logic we,
@@ -16,18 +17,28 @@
   logic ram_we;
   logic [7:0] ram_addr;
   logic [63:0] ram_write_data;
+  logic gated_clk;
 
   assign ram_ce = bist_select ? bist_ce : ce;
   assign ram_we = bist_select ? bist_we : we;
   assign ram_addr = bist_select ? bist_addr : addr;
   assign ram_write_data = bist_select ? bist_write_data : write_data;
 
+  // The macro's view charges its clock pin on every edge, enabled or not, so the clock stops
+  // in cycles without an access.
+  ICGx4_ASAP7_75t_R u_clock_gate (
+    .CLK (clk),
+    .ENA (ram_ce),
+    .SE  (test_enable),
+    .GCLK(gated_clk)
+  );
+
   fakeram_256x64 u_ram (
     .rd_out (read_data),
     .addr_in(ram_addr),
     .we_in  (ram_we),
     .wd_in  (ram_write_data),
-    .clk    (clk),
+    .clk    (gated_clk),
     .ce_in  (ram_ce)
   );
 
diff -ruN a/rtl/pme_slice.sv b/rtl/pme_slice.sv
--- a/rtl/pme_slice.sv	2026-12-25 14:32:59.372904472 +0000
+++ b/rtl/pme_slice.sv	2026-12-25 14:32:59.536923348 +0000
@@ -211,6 +211,7 @@
     for (genvar h = 0; h < 2; h++) begin : g_sram
       counter_sram u_sram (
         .clk            (clk),
+        .test_enable    (test_enable),
         .bist_select    (bist_select),
         .ce             (sram_ce[b]),
         .we             (sram_we[b]),
diff -ruN a/rtl/staging_buffer.sv b/rtl/staging_buffer.sv
--- a/rtl/staging_buffer.sv	2026-12-25 14:32:59.373043643 +0000
+++ b/rtl/staging_buffer.sv	2026-12-25 14:32:59.537362832 +0000
@@ -94,6 +94,7 @@
     staging_sram u_staging_sram (
       .clk           (clk),
       .rst_n         (rst_n),
+      .test_enable   (test_enable),
       .func_ce       (func_ce[macro]),
       .func_we       (func_we[macro]),
       .func_addr     (func_addr[macro]),
diff -ruN a/rtl/staging_sram.sv b/rtl/staging_sram.sv
--- a/rtl/staging_sram.sv	2026-12-25 14:32:59.372979262 +0000
+++ b/rtl/staging_sram.sv	2026-12-25 14:32:59.537142790 +0000
@@ -3,6 +3,7 @@
 (
   input  logic clk,
   input  logic rst_n,
+  input  logic test_enable,
 
   input  logic func_ce,
   input  logic func_we,
@@ -27,6 +28,7 @@
   logic ce_q;
   logic we_q;
   logic [LINE_W-1:0] addr_q;
+  logic gated_clk;
 
   // bist multiplexers
   // the write data comes registered, with its own multiplexer, from the register that
@@ -50,12 +52,21 @@
     addr_q <= addr_next;
   end
 
+  // The macro's view charges its clock pin on every edge, enabled or not, so the clock stops
+  // in cycles without an access.
+  ICGx4_ASAP7_75t_R u_clock_gate (
+    .CLK (clk),
+    .ENA (ce_q),
+    .SE  (test_enable),
+    .GCLK(gated_clk)
+  );
+
   fakeram7_64x256 u_sram (
     .rd_out (rd_data),
     .addr_in(addr_q),
     .we_in  (we_q),
     .wd_in  (wd),
-    .clk    (clk),
+    .clk    (gated_clk),
     .ce_in  (ce_q)
   );
 
