Read-port clock of the block buffer's banks held low (release 1.1.1)

diff -ru a/rtl/henc_buffer.sv b/rtl/henc_buffer.sv
--- a/rtl/henc_buffer.sv
+++ b/rtl/henc_buffer.sv
@@ -88,7 +88,9 @@
   end
 
   // Bank macros
-  henc_sram buf_bank0 (
+  henc_sram #(
+    .READ_PORT (1'b0)
+  ) buf_bank0 (
     .clk      (clk),
     .scan_en  (scan_en),
     .p0_cs    (bank_cs[0]),
@@ -102,7 +104,9 @@
     .p1_rdata (idle_rdata[0])
   );
 
-  henc_sram buf_bank1 (
+  henc_sram #(
+    .READ_PORT (1'b0)
+  ) buf_bank1 (
     .clk      (clk),
     .scan_en  (scan_en),
     .p0_cs    (bank_cs[1]),
@@ -116,7 +120,9 @@
     .p1_rdata (idle_rdata[1])
   );
 
-  henc_sram buf_bank2 (
+  henc_sram #(
+    .READ_PORT (1'b0)
+  ) buf_bank2 (
     .clk      (clk),
     .scan_en  (scan_en),
     .p0_cs    (bank_cs[2]),
@@ -130,7 +136,9 @@
     .p1_rdata (idle_rdata[2])
   );
 
-  henc_sram buf_bank3 (
+  henc_sram #(
+    .READ_PORT (1'b0)
+  ) buf_bank3 (
     .clk      (clk),
     .scan_en  (scan_en),
     .p0_cs    (bank_cs[3]),
diff -ru a/rtl/henc_sram.sv b/rtl/henc_sram.sv
--- a/rtl/henc_sram.sv
+++ b/rtl/henc_sram.sv
@@ -1,6 +1,8 @@
 // SRAM wrapper
 
-module henc_sram (
+module henc_sram #(
+  parameter bit READ_PORT = 1'b1
+) (
   input  logic        clk,
   input  logic        scan_en,
 
@@ -26,6 +28,12 @@
   assign csb1 = ~(p1_cs & ~scan_en);
   assign web0 = ~p0_we;
 
+  // Hold the read port's clock low where the port is tied off, because the
+  // macro draws its clock energy on every edge, selected or not.
+  logic clk1;
+
+  assign clk1 = READ_PORT ? clk : 1'b0;
+
   sky130_sram_1kbyte_1rw1r_32x256_8 #(
     .VERBOSE(0)
   ) u_macro (
@@ -36,7 +44,7 @@
     .addr0  (p0_addr),
     .din0   (p0_wdata),
     .dout0  (p0_rdata),
-    .clk1   (clk),
+    .clk1   (clk1),
     .csb1   (csb1),
     .addr1  (p1_addr),
     .dout1  (p1_rdata)
