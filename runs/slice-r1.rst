slice-r1 and slice-r2: routed slice
===================================

The slice was taken from the RTL to GDS with ``make slice`` (four threads, about
four minutes in all) and judged with the sign-off command's timing and layout
groups. It is the first run at the planned floorplan: twelve macros in two rows
of three face-to-face pairs on the west side, pins on the east edge, 62%
utilization.

Timing passes at every corner in both modes, with the clock tree built from the
slice pin and the expected 0.33 ns at the pin:

.. code-block:: text

   PASS  slack        setup_slack_func_SS_ns 0.018, hold_slack_func_FF_ns 0.014
   PASS  clocks       clock_latency_ns 0.531, clock_skew_ns 0.026, clock_slew_ps 28.2
   PASS  sdc, constrained, exceptions, electrical, corners, parasitics
   PASS  placement, macros, grid, routing, power, ir   (layout group)
   figures: utilisation_pct 63.9, router_violations 0, power_mw 92.0, ir_drop_pct 0.38

The power figure is mostly the twelve macros at 3 mW each plus their internal
power, which the typical-only macro view reports. The IR drop of 0.38% is the
slice's own, against its share of 1.0%. The drop and the macro power rest on
the macros' estimates and are estimates too.

At the first placement the worst path was the S5 to S6 key compare (+4 ps),
whose 320 bits span three pin channels, followed by the S2 hash and the
displacement read at about +30 to +40 ps. After the tree and routing the worst
setup slack at sign-off was +18 ps, so the RTL was left as it is.

Not run in slice-r1: DRC and LVS (decks group), the function group at the slice
level, and equivalence.

slice-r2 rebuilt the slice from an empty folder (2 min 51 s with four
threads) after three changes: fill cells before detailed routing, because the
decap cells carry M1 shapes that the router must see (the filler count fell from
328,000 to about 53,000); M5 supply straps at 2.7 um instead of 5.4 um, after an
own estimate with feed points at the top's M7 straps gave 1.5% of drop at
5.4 um; and the SRAM clock pins taken off before the tree and hung on the root
through one buffer per macro column, since one buffer on all twelve gave 550 ps
of slew. The macros are clocked about 90 ps ahead of the registers, which gives
their inputs hold without delay cells.

.. code-block:: text

   timing  SIGNOFF PARTIAL acl_slice: 8 passed
           setup func SS +38.5 ps, hold FF +14.4 ps, skew 19.9 ps, clock slew 30.2 ps
   layout  6 passed; not applicable: antenna (the kit has no antenna rules)
           power 92.05 mW (83.1 mW macros), ir_drop_pct 0.33, utilisation 63.9%
   decks   2 passed: drc (73 of 361 windows judged; 40,018 markers in rules that
           stock blocks also break were not judged), lvs

The hold margin of 14.4 ps at FF is set by the ``in_key`` to S1 paths, and a
flat run may read 4 to 6 ps less. The logic checks (equivalence, structure,
crossings) and the function group at the slice level were not run.
