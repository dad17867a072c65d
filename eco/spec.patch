--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -142,7 +142,7 @@
    * - ``res_hit[g]``
      - 1 when some slice had a hit in group g (g = 0 to 3)
    * - ``res_action[31:0]``
-     - Action of the winner of the first group, in the order 0, 1, 2, 3, whose
+     - Action of the winner of the first group, in the order 3, 0, 1, 2, whose
        ``res_hit`` bit is set, or 0 when no group hit
    * - ``res_action[63:32]``
      - Action of the winner of the next group in that order whose ``res_hit``
@@ -153,8 +153,9 @@
      - OR of the parity-fail flags of every way that every slice read for this
        key
 
-For example ``res_hit`` = 1010 (binary) gives the action of group 1 in the low
-lane and that of group 3 in the high lane. A lane of a group whose winner has
+For example ``res_hit`` = 1010 (binary) gives the action of group 3 in the low
+lane and that of group 1 in the high lane, while ``res_hit`` = 0011 gives group 0
+in the low lane and group 1 in the high lane. A lane of a group whose winner has
 action 0 is 0 as well, so use ``res_hit`` to tell a miss from an action of 0.
 
 
