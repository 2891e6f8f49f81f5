diff --git a/rtl/top/upload_arbiter.sv b/rtl/top/upload_arbiter.sv
index f9aa580..c37a352 100644
--- a/rtl/top/upload_arbiter.sv
+++ b/rtl/top/upload_arbiter.sv
@@ -1,4 +1,5 @@
-// Upload arbiter: round robin pops over the eight rings into the staging buffer.
+// Upload arbiter: round robin pops over the eight rings into the staging buffer,
+// the partitions in turn and the two channels of each partition alternately.
 module upload_arbiter #(
   parameter int AVAIL_DELAY = 4,         // pop decision to a rec_avail view that shows it
   parameter int POP_SPACING = 4,         // pops of one partition at the pins
@@ -97,27 +98,39 @@ module upload_arbiter #(
   end
 
   // ROUND ROBIN
-  logic [2:0] last_grant;
-  logic [2:0] candidate;
+  // Two levels: the four partitions in turn, and within a partition the channel
+  // that it served less recently. A partition that cannot take a pop is skipped
+  // as a whole, so the skip no longer falls on its odd channel every time, and no
+  // ring waits for more than seven pops of other rings counted over the cycles in
+  // which its partition can take a pop and the staging buffers have space.
+  logic [1:0] last_pair;
+  logic [3:0] next_odd;                  // bit p: the odd channel of partition p goes next
+  logic [1:0] pair_candidate;
 
   always_comb begin
     grant = '0;
-    for (int step = 8; step >= 1; step--) begin
-      candidate = last_grant + 3'(step);
-      if (eligible[candidate]) begin
+    for (int step = 4; step >= 1; step--) begin
+      pair_candidate = last_pair + 2'(step);
+      if (eligible[2*pair_candidate] || eligible[2*pair_candidate+1]) begin
         grant = '0;
-        grant[candidate] = 1'b1;
+        if (eligible[2*pair_candidate+1] && (next_odd[pair_candidate] || !eligible[2*pair_candidate])) begin
+          grant[2*pair_candidate+1] = 1'b1;
+        end else begin
+          grant[2*pair_candidate] = 1'b1;
+        end
       end
     end
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      last_grant <= '0;
+      last_pair <= '0;
+      next_odd <= '0;
     end else begin
-      for (int c = 0; c < 8; c++) begin
-        if (grant[c]) begin
-          last_grant <= 3'(c);
+      for (int p = 0; p < 4; p++) begin
+        if (grant[2*p] || grant[2*p+1]) begin
+          last_pair <= 2'(p);
+          next_odd[p] <= grant[2*p];
         end
       end
     end
