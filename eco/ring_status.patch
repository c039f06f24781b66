ring_status.patch : BIST flags from no status snapshot across a datapath reset

diff --git a/rtl/fbc_ring.sv b/rtl/fbc_ring.sv
index 3e07bca..569cb1a 100644
--- a/rtl/fbc_ring.sv
+++ b/rtl/fbc_ring.sv
@@ -248,6 +248,24 @@ module fbc_ring #(
     logic [15:0]            bist_result [NUM_ENGINES];
     logic [NUM_ENGINES-1:0] bist_armed;
     logic [NUM_ENGINES-1:0] bist_finishing;
+    logic [1:0]             status_skip;
+    logic                   bist_update;
+
+    // The status transfer runs on through a datapath reset, so the first update after the command can
+    // carry a snapshot taken before the core's reset. The second snapshot is taken after the ring has
+    // acknowledged the first, at least three ring cycles after the command, when the core's reset has
+    // been carried out. The BIST flags are taken from neither of the two.
+    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
+        if (!ring_rst_n) begin
+            status_skip <= 2'd0;
+        end else if (datapath_reset_command) begin
+            status_skip <= 2'd2;
+        end else if (status_update && status_skip != 2'd0) begin
+            status_skip <= status_skip - 2'd1;
+        end
+    end
+
+    assign bist_update = status_update & (status_skip == 2'd0);
 
     // An engine's BIST flags are cleared by a datapath reset, so the ring keeps its own copy until the next start
     always_ff @(posedge ring_clk or negedge ring_rst_n) begin
@@ -262,15 +280,16 @@ module fbc_ring #(
                 if (status_update) begin
                     longest[e] <= status_bus[32*e +: 16];
                 end
-                // A start while a BIST is requested keeps it armed, so that the end of the
-                // BIST that runs is still taken
+                // A start alone while a BIST is requested keeps it armed, so that the end of the
+                // BIST that runs is still taken. A start with a datapath reset disarms, since the
+                // reset stops the running BIST and the BIST that the start requests runs later.
                 if (bist_start_command) begin
                     bist_result[e] <= 16'd0;
-                    bist_armed[e]  <= bist_armed[e] & bist_request;
+                    bist_armed[e]  <= bist_armed[e] & bist_request & ~datapath_reset_command;
                 end else if (datapath_reset_command) begin
                     bist_result[e][15] <= 1'b0;
                     bist_armed[e]      <= 1'b0;
-                end else if (status_update && (status_bus[32*e + 31] || bist_armed[e])) begin
+                end else if (bist_update && (status_bus[32*e + 31] || bist_armed[e])) begin
                     bist_result[e] <= status_bus[32*e + 16 +: 16];
                     bist_armed[e]  <= status_bus[32*e + 31];
                 end
@@ -280,7 +299,7 @@ module fbc_ring #(
 
     always_comb begin
         for (int e = 0; e < NUM_ENGINES; e++) begin
-            bist_finishing[e] = status_update & bist_armed[e] & ~status_bus[32*e + 31];
+            bist_finishing[e] = bist_update & bist_armed[e] & ~status_bus[32*e + 31];
         end
     end
 
