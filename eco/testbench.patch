--- a/tb/acl_tb_model.sv
+++ b/tb/acl_tb_model.sv
@@ -263,8 +263,12 @@
         end
       end
     end
+
+    // Fill the lanes in the order 3, 0, 1, 2
     lane = 0;
-    for (int g = 0; g < NUM_GROUPS; g++) begin
+    for (int k = 0; k < NUM_GROUPS; k++) begin
+      int g;
+      g = (k + NUM_GROUPS - 1) % NUM_GROUPS;
       if (found[g]) begin
         result.hit[g] = 1'b1;
         if (lane < 2) begin
--- a/tb/acl_tb.sv
+++ b/tb/acl_tb.sv
@@ -3354,6 +3354,79 @@
     check_status_quiet("after the counter tests");
   endtask
 
+  // Send every hit pattern once, with one rule of its own slice for each group
+  // Rule base[s][s % 4] shares its key with the rules beside it, which can win or add a group, so group s % 4 never
+  // takes slice s. Each group takes an action that is not 0 and differs from the others, and the expected lanes are
+  // built here in the order 3, 0, 1, 2 rather than taken from the bench model.
+  task automatic merge_lanes(int base [NUM_SLICES][NUM_GROUPS]);
+    int lead [NUM_GROUPS];
+    int pick [NUM_GROUPS];
+    bit taken [NUM_SLICES];
+    lead = '{3, 0, 1, 2};
+    for (int s = 0; s < NUM_SLICES; s++) begin
+      taken[s] = 1'b0;
+    end
+
+    // Choose a rule for each group
+    for (int g = 0; g < NUM_GROUPS; g++) begin
+      pick[g] = -1;
+      for (int s = 0; s < NUM_SLICES; s++) begin
+        bit usable;
+        usable = pick[g] < 0 && !taken[s] && s % NUM_GROUPS != g && rules[base[s][g]].action != '0;
+        for (int h = 0; h < g; h++) begin
+          if (usable && rules[base[s][g]].action == rules[pick[h]].action) begin
+            usable = 1'b0;
+          end
+        end
+        if (usable) begin
+          pick[g] = base[s][g];
+          taken[s] = 1'b1;
+        end
+      end
+      if (pick[g] < 0) begin
+        mismatch($sformatf("bench: no rule of group %0d for the merge lanes", g));
+        return;
+      end
+    end
+    $display("  merge lanes: groups 0 to 3 from slices %0d %0d %0d %0d", rules[pick[0]].slice, rules[pick[1]].slice,
+             rules[pick[2]].slice, rules[pick[3]].slice);
+
+    // Send the 16 patterns with misses in the other slices
+    for (int p = 0; p < 16; p++) begin
+      key_t values;
+      logic [63:0] expected;
+      result_t model_result;
+      int lane;
+      values = '0;
+      for (int s = 0; s < NUM_SLICES; s++) begin
+        values |= slice_miss_value[s][p % 2];
+      end
+      for (int g = 0; g < NUM_GROUPS; g++) begin
+        if (p[g]) begin
+          values = (values & ~slice_mask[rules[pick[g]].slice]) | rules[pick[g]].key;
+        end
+      end
+      expected = '0;
+      lane = 0;
+      for (int k = 0; k < NUM_GROUPS; k++) begin
+        if (p[lead[k]]) begin
+          if (lane < 2) begin
+            expected[32*lane +: 32] = rules[pick[lead[k]]].action;
+          end
+          lane++;
+        end
+      end
+      model_result = lookup(values, 1'b0);
+      if (model_result.hit !== 4'(p) || model_result.action !== expected) begin
+        mismatch($sformatf("bench: hit pattern %b gives hit %b action %h in the bench model, expected action %h",
+                           4'(p), model_result.hit, model_result.action, expected));
+      end
+      push_key(values, 16'(64 + p));
+    end
+    drain();
+    $display("  merge lanes: 16 hit patterns sent");
+  endtask
+
   // Ties and merge patterns
   task automatic test_ties();
     int base [NUM_SLICES][NUM_GROUPS];
@@ -3398,6 +3471,7 @@
       end
     end
     load_plan();
+    merge_lanes(base);
 
     // Send every group pattern, then random mixes
     $display("  merge patterns and ties");
