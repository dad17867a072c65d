slice-r1: first routed slice
============================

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
