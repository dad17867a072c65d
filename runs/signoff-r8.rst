Whole sign-off of slice-r3 and top-r8
=====================================

Both levels were judged by ``signoff run`` whole, in both modes (``func`` and
``shift``), the slice first and then the top, from a worktree that held copies
of the routed databases of slice-r3 and top-r8. The worktree had no copy of the
locked limits beside it, so ``lock`` read N/A there; CI compares the lock on
every landing. The slice's run took 27 minutes and the top's 3 hours 12
minutes (most of it DRC over 736 windows), with eight jobs. Both runs wrote
their main figures to ``runs/signoff.csv`` with ``--record``.

Slice (slice-r3)
----------------

.. code-block:: text

   SIGNOFF FAIL acl_slice (not signed off): 25 passed; failed: mutants, record
   PASS  slack   setup_slack_func_SS_ns 0.001668, hold_slack_func_FF_ns 0.011246
   PASS  clocks  clock_latency_ns 0.521 (0.33 of it before the pin), clock_skew_ns 0.0266,
                 port_skew_ns 0.0054, clock_slew_ps 25.5
   PASS  ir      drop/VDD 0.374 % (at most 1), drop/VSS 0.339 %
   PASS  power   92.09 mW on test=workload, seed=1 (83.08 mW of it the memories' estimate)
   PASS  drc, lvs, routing, grid, macros, placement (utilisation 64.0%), gatesim 18 of 18
   FAIL  mutants 20 of 30 caught (85% needed)
   ERROR record  runs/signoff.csv had no row for acl_slice

The mutants drawn inside slice 0 survived because the tie, displacement and
parity cases of the testbench ran in other slices, or in runs that the slice's
configuration leaves out. The testbench was extended after this run (way pairs,
a displacement sweep, parity failed on each way alone and ignored write fields,
all in slice 0), and ``signoff run signoff/acl_slice.toml --only mutants`` then
caught 28 of 30 and 18 of 20 in control logic. The four survivors change only
``out_cand`` in cycles without a key, which the spine ignores. The record row
was written afterwards by ``--record`` over the checks that give the main
figures; the whole run was not repeated with the new testbench.

Top (top-r8)
------------

.. code-block:: text

   PASS  size, structure, design, equiv, rtl, bench (16 runs), coverage (100% lines, 100% branches)
   PASS  gatesim 24 of 24, mutants 28 of 30 and 20 of 20, crossings 6 of 6, lvs, placement
   PASS  parasitics, corners, power (each slice at the 92.09 mW of its own run), exceptions,
         clocks 16 of 16, constrained, sdc, grid, drc (736 of 3,680 windows judged)
   FAIL  slack   setup/func/SS -0.00623 ns, scan_in[0] to g_slice[0].u_slice/scan_in[0];
                 107 of 22,818 endpoints miss, by 0.2485 ns in all; hold met at FF in both modes
   FAIL  electrical  nothing fails under the pending row of port_buffers: remove the row
   PASS  macros 11 of 11, routing 6 of 6, goals
   FAIL  levels  the slice's whole run says FAIL (its mutants, since mended)
   SIGNOFF FAIL acl_top (not signed off): 24 passed; failed: ir, slack, electrical, levels
   figures: power_mw 910.28, setup_slack_ns -0.00623, hold_slack_ns 0.002456, cell_area_um2 7501.4
   FAIL  ir      drop/VDD 74.238 % (at most 2), 520 mV at clkbuf_counter_column16518 (236.466, 716.31)
                 drop/VSS 76.759 % (at most 2), 537 mV at clkbuf_counter_column16516 (213.192, 717.66)
                 static, fed over the 74 M8 pin shapes of each net

Setup at SS misses by 6.2 ps on two groups of ports. The key input registers
``u_input.stage_data`` and ``stage_meta`` miss by up to 5.7 ps, while hold on
the same registers is met by only 2.5 ps at FF: the hold delay that these
port paths need at FF against the mean clock arrival takes most of their setup
window at SS. ``scan_in[0]`` reaches slice 0's scan input in functional mode,
where the slice's timing view keeps its scan arcs although ``scan_en`` is 0
inside the slice, and misses by 6.2 ps over the 186 um from its pin on the west
edge to the slice's east-edge pin. Three later trials (top-r10 to top-r12, in
the run record *top-r6 to top-r12*) did not close the key input window; the
miss is listed in ``signoff/pending``.

The static drop at the top is far over its 2% share. Its worst cells are the
clock buffers that drive the counter memories' columns, which stand in the
counter block's 6 um pin channels. The grid check found each supply net in one
piece, so the cells are connected, but the path from the feed points to them
has not been analysed yet. The planned bumps on M9 as feed points are not in
the configuration either, so the drop is taken from the M8 pins at the die's
edges. Both drops and their sum with the slice's (74.6% and 77.1% against 3%,
from ``scripts/check_ir_sum.py`` on the two runs' reports) are listed open.

The electrical failure is a stale row of the pending list in the worktree's
copy: the port buffer fix of top-r7 holds, and the row is gone from the list.
Hold rows at FF were removed for the same reason. The levels check fails
because the slice's own whole run failed its mutants; a new whole run of the
slice with the extended testbench was not made.
