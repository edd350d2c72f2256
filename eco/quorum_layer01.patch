diff -ru a/rtl/pr_bank.sv b/rtl/pr_bank.sv
--- a/rtl/pr_bank.sv	2026-12-20 00:41:07.233327702 +0000
+++ b/rtl/pr_bank.sv	2026-12-20 00:41:07.446453787 +0000
@@ -150,7 +150,7 @@
     end
 
     // CONFIGURATION TARGET
-    logic [3:0]             quorum;
+    logic [4:0]             quorum;
     logic [SLOTS-1:0]       parity_error;
     logic                   access;
     logic                   access_write;
diff -ru a/rtl/pr_bank_cfg.sv b/rtl/pr_bank_cfg.sv
--- a/rtl/pr_bank_cfg.sv	2026-12-20 00:41:07.233275214 +0000
+++ b/rtl/pr_bank_cfg.sv	2026-12-20 00:41:07.446195323 +0000
@@ -15,7 +15,7 @@
     output logic [31:0]      cfg_rdata,
 
     // BANK REGISTERS
-    output logic [3:0]       quorum,
+    output logic [4:0]       quorum,
     input  logic [SLOTS-1:0] parity_error,
 
     // INDEX ACCESS
@@ -62,12 +62,12 @@
     assign parity_selected = request_address[12:0] == 13'd1;
 
     // QUORUM
-    // Bits 7:4 are spare in this revision and are not stored.
+    // Bit 4 asks for layer 0 or layer 1 among the hit layers. Bits 7:5 are spare.
     always_ff @(posedge clk) begin
         if (!rst_n)
-            quorum <= 4'd7;
+            quorum <= 5'd7;
         else if (register_access && request_write && quorum_selected)
-            quorum <= request_data[3:0];
+            quorum <= request_data[4:0];
     end
 
     // PARITY ERRORS
@@ -99,7 +99,7 @@
     always_comb begin
         register_data = '0;
         if (quorum_selected)
-            register_data = {28'b0, quorum};
+            register_data = {27'b0, quorum};
         else if (parity_selected)
             register_data = {16'b0, parity_errors};
     end
diff -ru a/rtl/pr_bank_slot.sv b/rtl/pr_bank_slot.sv
--- a/rtl/pr_bank_slot.sv	2026-12-20 00:41:07.233035598 +0000
+++ b/rtl/pr_bank_slot.sv	2026-12-20 00:48:49.603401785 +0000
@@ -3,7 +3,7 @@
     input  logic        clk,
     input  logic        rst_n,
     input  logic        scan_en,
-    input  logic [3:0]  quorum,
+    input  logic [4:0]  quorum,
 
     // GATHER STAGE
     input  logic        gather_valid,
@@ -175,8 +175,26 @@
     // FIRE
     logic [7:0] fire;
 
+    // With quorum bit 4 a pattern also needs layer 0 or 1, and fires in the
+    // update in which both first hold. One that reached quorum without them
+    // fires when the first of layers 0 and 1 arrives.
+    logic layer_zero;
+    logic layer_one;
+
+    assign layer_zero = update_layer == 3'd0;
+    assign layer_one  = update_layer == 3'd1;
+
     for (genvar p = 0; p < 8; p++) begin : g_fire
-        assign fire[p] = update_valid & update_newly[p] & (count_ones(update_bits[8*p +: 8]) == quorum);
+        logic [3:0] count;
+        logic       reached;
+        logic       above;
+        logic       first_low_layer;
+
+        assign count           = count_ones(update_bits[8*p +: 8]);
+        assign reached         = (count == quorum[3:0]) & (~quorum[4] | update_bits[8*p] | update_bits[8*p + 1]);
+        assign above           = count > quorum[3:0];
+        assign first_low_layer = (layer_zero & ~update_bits[8*p + 1]) | (layer_one & ~update_bits[8*p]);
+        assign fire[p]         = update_valid & update_newly[p] & (reached | (quorum[4] & above & first_low_layer));
     end
 
     always_ff @(posedge clk) begin
