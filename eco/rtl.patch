--- a/rtl/acl_spine_merge.sv
+++ b/rtl/acl_spine_merge.sv
@@ -23,14 +23,15 @@
     end
   end
 
-  // Take the first and the second hitting group in the order 0, 1, 2, 3
+  // Take the first and the second hitting group in the order 3, 0, 1, 2
+  // The loop visits groups 2, 1, 0 and 3 in turn, and the last hit it visits lands in the low lane.
   always_comb begin
     first = '0;
     second = '0;
-    for (int g = NUM_GROUPS - 1; g >= 0; g--) begin
-      if (hit[g]) begin
+    for (int k = NUM_GROUPS - 1; k >= 0; k--) begin
+      if (hit[(k + NUM_GROUPS - 1) % NUM_GROUPS]) begin
         second = first;
-        first = action[g];
+        first = action[(k + NUM_GROUPS - 1) % NUM_GROUPS];
       end
     end
   end
