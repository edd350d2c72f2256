diff -ru a/rtl/pr_bank.sv b/rtl/pr_bank.sv
--- a/rtl/pr_bank.sv
+++ b/rtl/pr_bank.sv
@@ -163,7 +163,7 @@
     end
 
     // CONFIGURATION TARGET
-    logic [3:0]             quorum;
+    logic [4:0]             quorum;
     logic [SLOTS-1:0]       parity_error;
     logic                   access;
     logic                   access_write;
@@ -201,13 +201,13 @@
     // QUORUM IN USE
     // A QUORUM write is taken into use only at an event boundary of the update
     // stage, so that every hit of an event is matched against one quorum.
-    logic [3:0] quorum_active;
+    logic [4:0] quorum_active;
     logic       update_open;
 
     always_ff @(posedge clk) begin
         if (!reset_n) begin
             update_open   <= 1'b0;
-            quorum_active <= 4'd7;
+            quorum_active <= 5'd7;
         end else begin
             update_open <= ~update_eoe & (update_valid | update_open);
             if (update_eoe || !(update_valid || update_open))
diff -ru a/rtl/pr_bank_cfg.sv b/rtl/pr_bank_cfg.sv
--- a/rtl/pr_bank_cfg.sv
+++ b/rtl/pr_bank_cfg.sv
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
+    // Bits 7:5 are spare and are not stored.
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
--- a/rtl/pr_bank_slot.sv
+++ b/rtl/pr_bank_slot.sv
@@ -3,7 +3,7 @@
     input  logic        clk,
     input  logic        rst_n,
     input  logic        scan_en,
-    input  logic [3:0]  quorum,
+    input  logic [4:0]  quorum,
 
     // GATHER STAGE
     input  logic        gather_valid,
@@ -181,12 +181,26 @@
     // The compare bits and the fire nets are kept through synthesis, since a
     // change of the firing rule is made on them by ECO.
     (* keep *) logic [7:0] fire;
+    logic [7:0] road_fire;
+    logic       late_enable;
+
+    // With quorum bit 4 a pattern that reached the quorum without layer 0 or 1
+    // fires late, on its first hit of either. Its count is then at most 7, so
+    // three bits compare it with the quorum.
+    assign late_enable = update_valid & quorum[4] & ~quorum[3] & (|quorum[2:0]) & (update_layer[2:1] == 2'b00);
 
     for (genvar p = 0; p < 8; p++) begin : g_fire
         (* keep *) logic [3:0] compare;   // count bit xnor quorum bit
-
-        assign compare = ~(count_ones(update_bits[8*p +: 8]) ^ quorum);
-        assign fire[p] = update_valid & update_newly[p] & (&compare);
+        logic [3:0] count;
+        logic       allowed;
+        logic       late;
+
+        assign count        = count_ones(update_bits[8*p +: 8]);
+        assign compare      = ~(count ^ quorum[3:0]);
+        assign fire[p]      = update_valid & update_newly[p] & (&compare);
+        assign allowed      = ~quorum[4] | update_bits[8*p] | update_bits[8*p + 1];
+        assign late         = update_newly[p] & ~(update_bits[8*p] & update_bits[8*p + 1]) & late_enable & (count[2:0] > quorum[2:0]);
+        assign road_fire[p] = (fire[p] & allowed) | late;
     end
 
     // ROAD QUEUE
@@ -209,7 +223,7 @@
     assign head_mask  = entry_mask[head];
     assign remaining  = head_mask & (head_mask - 8'd1);
     assign full       = live[tail];
-    assign fill       = (|fire) & ~full;
+    assign fill       = (|road_fire) & ~full;
     assign pop        = take & (remaining == 8'd0);
 
     // The tail entry is written whenever a hit may fire, and becomes live only
@@ -247,7 +261,7 @@
         );
 
         always_ff @(posedge mask_clk) begin
-            mask <= take_here ? remaining : fire;
+            mask <= take_here ? remaining : road_fire;
         end
 
         always_ff @(posedge data_clk) begin
@@ -288,7 +302,7 @@
         end
     end
 
-    assign fire_total = count_ones(fire);
+    assign fire_total = count_ones(road_fire);
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
