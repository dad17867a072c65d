--- a/model/aclmodel/top.py
+++ b/model/aclmodel/top.py
@@ -44,9 +44,13 @@
     return winners
 
 
+# Group 3 leads the merge, then groups 0 to 2
+MERGE_ORDER = (3, 0, 1, 2)
+
+
 def merge_actions(winners):
-    """Return res_action: first and second hitting group in order 0..3."""
-    lanes = [w.action for w in winners if w is not None][:2]
+    """Return res_action: first and second hitting group in the order 3, 0, 1, 2."""
+    lanes = [winners[g].action for g in MERGE_ORDER if winners[g] is not None][:2]
     lanes += [0] * (2 - len(lanes))
     return lanes[0] | (lanes[1] << 32)
 
--- a/model/tests/test_top.py
+++ b/model/tests/test_top.py
@@ -5,7 +5,7 @@
 import pytest
 
 from aclmodel.entry import Entry
-from aclmodel.top import Top
+from aclmodel.top import Top, Winner, merge_actions
 
 ALL_ONES = (1 << 320) - 1
 
@@ -63,12 +63,27 @@
             if pattern >> g & 1:
                 put(top, g, 33, g, action=0x100 + g, group=g)
         result = top.lookup(33, 0)
-        groups = [g for g in range(4) if pattern >> g & 1]
+        groups = [g for g in (3, 0, 1, 2) if pattern >> g & 1]
         lanes = [0x100 + g for g in groups][:2] + [0, 0]
         assert result.hit == pattern
         assert result.action == lanes[0] | lanes[1] << 32
 
 
+@pytest.mark.parametrize("pattern, low, high", [
+    (0b1010, 3, 1),
+    (0b0011, 0, 1),
+    (0b1111, 3, 0),
+    (0b1000, 3, None),
+    (0b0110, 1, 2),
+])
+def test_group_3_leads_the_merge(pattern, low, high):
+    winners = [Winner(0, 0, 0xA0 + g, 0) if pattern >> g & 1 else None for g in range(4)]
+    expected = 0xA0 + low
+    if high is not None:
+        expected |= (0xA0 + high) << 32
+    assert merge_actions(winners) == expected
+
+
 def test_result_fields_and_error():
     top = top_with_masks()
     put(top, 2, 55, 0, action=7, group=2)
