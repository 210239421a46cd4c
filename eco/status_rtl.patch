--- a/rtl/henc_ahb_slave.sv
+++ b/rtl/henc_ahb_slave.sv
@@ -30,6 +30,8 @@
   localparam logic [31:0] ID_VALUE = 32'h4845_4E43;
   localparam logic [7:0]  REVISION_MAJOR = 8'd1;
   localparam logic [7:0]  REVISION_MINOR = 8'd4;
+  localparam logic [3:0]  REVISION_INDEX = 4'd3;
+  localparam logic [3:0]  STATUS_INDEX = 4'd12;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -53,13 +55,14 @@
   logic        local_read;
   logic        core_read;
   logic        core_write;
-  // The high outputs wait for a later patch
+  // Only bit 0 of the patch takes a high output so far
   /* verilator lint_off UNUSEDSIGNAL */
   logic [7:0]  patch_high;
-  /* verilator lint_on UNUSEDSIGNAL */
   logic [7:0]  patch_low;
+  /* verilator lint_on UNUSEDSIGNAL */
   logic [7:0]  revision_patch;
   logic [31:0] revision_value;
+  logic [31:0] status_value;
 
   // Synchronize the acknowledge toggle
   henc_sync u_ack_sync (
@@ -89,11 +92,11 @@
   always_comb begin
     mapped = 1'b0;
     if (ahb_haddr[11:6] == 6'd0) begin
-      mapped = (index < 4'd12);
+      mapped = (index <= STATUS_INDEX);
     end
   end
 
-  assign local_register = (index == 4'd0) | (index == 4'd3);
+  assign local_register = (index == 4'd0) | (index == REVISION_INDEX) | (index == STATUS_INDEX);
   assign read_only = local_register | (index >= 4'd4);
   assign refused = ~mapped | (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | (ahb_hwrite & read_only) | (~local_register & ~core_up);
   assign local_read = start & ~refused & local_register;
@@ -173,7 +176,8 @@
   // Take each patch bit from a tie cell of its own
   // A metal-only release sets the patch value by moving a bit's connection
   // between the two outputs of its tie cell, which the layout places beside
-  // the bit's read data register. Patch 0 takes every low output.
+  // the bit's read data register. Patch 1 takes bit 0's high output and
+  // the low output of every other bit.
   for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_patch
     sky130_fd_sc_hd__conb_1 u_tie (
       .HI (patch_high[bit_index]),
@@ -181,15 +185,26 @@
     );
   end
 
-  assign revision_patch = patch_low;
+  assign revision_patch = {patch_low[7:1], patch_high[0]};
   assign revision_value = {8'h00, REVISION_MAJOR, REVISION_MINOR, revision_patch};
 
+  // Report the core reset as the slave sees it
+  assign status_value = {31'd0, ~core_up};
+
   // Register the read data
+  // STATUS shares the REVISION side of the local select, so that it
+  // differs from REVISION in bits 0, 10 and 16 alone.
   always_ff @(posedge hclk or negedge rst_n) begin
     if (!rst_n) begin
       ahb_hrdata <= 32'd0;
     end else if (local_read) begin
-      ahb_hrdata <= (index == 4'd3) ? revision_value : ID_VALUE;
+      if (index == 4'd0) begin
+        ahb_hrdata <= ID_VALUE;
+      end else if (index == REVISION_INDEX) begin
+        ahb_hrdata <= revision_value;
+      end else begin
+        ahb_hrdata <= status_value;
+      end
     end else if ((state == WAIT) & core_up & answered & ~req_write) begin
       ahb_hrdata <= ack_rdata;
     end
