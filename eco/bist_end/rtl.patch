--- a/rtl/top/deq_reg_bridge.sv
+++ b/rtl/top/deq_reg_bridge.sv
@@ -384,7 +384,11 @@ module deq_reg_bridge (
 
   // bist
   // the end waits SETTLE cycles after the broadcast so that the node ready
-  // levels seen here were sampled after the nodes took the start
+  // levels seen here were sampled after the nodes took the start.
+  // bist_active falls in the cycle after bist_end, at the edge at which the
+  // channel and bank flags that bist_end clears fall, so that the ring
+  // entry and the load input never see BIST over while those flags still
+  // hold their values from before BIST.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       bist_active <= 1'b0;
@@ -394,6 +398,9 @@ module deq_reg_bridge (
       bist_end <= 1'b0;
     end else begin
       bist_end <= 1'b0;
+      if (bist_end) begin
+        bist_active <= 1'b0;
+      end
       if (bist_accept) begin
         bist_active <= 1'b1;
         bist_broadcast <= 1'b1;
@@ -408,7 +415,6 @@ module deq_reg_bridge (
           settle_count <= settle_count - 4'd1;
         end else if (all_ld_ready) begin
           bist_settle <= 1'b0;
-          bist_active <= 1'b0;
           bist_end <= 1'b1;
         end
       end
