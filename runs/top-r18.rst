top-r13 to top-r18: closing the top by class
=============================================

These runs took the top from top-r8 towards sign-off, class by class, with the
slice views of slice-r3 unchanged. top-r18 is the layout of record. The
sign-off figures below come from ``signoff run signoff/acl_top.toml --only``
runs of the named group, each with its own output folder; no whole run of the
top was made in this series.

Static IR drop
--------------

top-r8 read 74.2% on VDD and 76.8% on VSS. The cause was the feed, not the
counter block: with no ``power.sources``, sign-off fed each net over its block
pins on their highest layer, and the top's only pins on M8 were the 40 nm stubs
where the M8 straps meet the east and west edges. All 0.91 W of the block then
flowed up to 225 um along 1.6 um M8 straps at 0.4 ohm a square. The drop grew
from both edges towards the spine and was worst at the counter block, which
draws the most current per area at the head of the spine.

The plan feeds the top from bumps on M9. ``scripts/bumps.py`` writes them as
sign-off's feed points (``signoff/acl_top.bumps.toml``): each rail on a
43.2 um grid, VSS offset by (10.8, 21.6) um from VDD, and each 16 um pad fed at
points 4 um apart on every strap of its rail under it. ``make check-bumps``
sees every point land on an M9 strap of its net, and fails on a layout whose
straps are off the grid (``tests/cases/bumps_bad``).

Fed so, the grid of top-r8 dropped 8.80% on VDD and 7.98% on VSS
(IR-only run on top-r8). The slices' pins sat 5% below the bumps: the mesh of
1.6 um straps at 21.6 um could not spread each bump's current. The M8 and M9
straps are limited to 2 um wide by the rules, so the mesh is now filled in to a
7.2 um pitch, every strap 1.6 um wide. Laid in the floorplan (top-r14, top-r15)
the denser mesh moved placement and repair, and the key inputs lost 20 ps of
setup and 30 ps of hold. The fill now runs in the final stage instead
(``flow/top/mesh.tcl``, called from the ECO): the mesh carries no signals, so
no routed wire moves, and the ECO extracts the wires again because the mesh adds
capacitance to the M7 wires under it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - Feed and mesh
     - VDD
     - VSS
   * - top-r8 (whole run)
     - M8 edge stubs, 21.6 um
     - 74.24%
     - 76.76%
   * - top-r8 (IR only)
     - M9 bumps, 21.6 um
     - 8.80%
     - 7.98%
   * - top-r17 (layout group)
     - M9 bumps, 7.2 um
     - 4.37%
     - 3.49%

.. image:: acl_top_ir_r8_edge.png
   :alt: IR drop map of top-r8 fed at its M8 edge pins, full red at 80%

.. image:: acl_top_ir_r8_bumps.png
   :alt: IR drop map of top-r8 fed from the M9 bumps, full red at 10%

.. image:: acl_top_ir_r17.png
   :alt: IR drop map of top-r17 fed from the M9 bumps on the filled mesh, full red at 10%

Key input window
----------------

``scripts/key_window.py`` splits the worst key path of a sign-off report. The
worst setup path at SS and the worst hold path at FF, before and after:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Term (ps)
     - top-r8 SS setup
     - top-r8 FF hold
     - top-r18 SS setup
     - top-r18 FF hold
   * - Path
     - ``key_meta[45]``
     - ``key_data[137]``
     - ``key_meta[7]``
     - ``key_valid`` to ``stage_data[3]``
   * - Reference clock arrival
     - 590.0
     - 376.5
     - 612.3
     - 392.4
   * - Capture clock arrival
     - 478.3
     - 456.7
     - 486.3
     - 464.6
   * - Shared clock path not credited
     - 94.0
     - 68.7
     - 53.6
     - 45.3
   * - Port and port buffer
     - 53.9
     - 17.3
     - 42.9
     - 13.6
   * - Hold buffers
     - 219.1 (5)
     - 66.1 (4)
     - 214.3 (7)
     - 12.2 (1)
   * - Logic
     - 0
     - 11.2
     - 0
     - 62.6 (the select tree and mux)
   * - Slack
     - -5.7
     - +2.5
     - -7.7
     - +5.1

The largest term is the clock path that the reference register and the capture
register share. A port budget is launched from the reference register's clock
pin, so the timer takes its late arrival against the capture register's early
one and credits no common path back: 94 ps at SS in top-r8. That term follows
the insertion delay and the 5% derate, and no change of branch removes it.

The next is the hold delay. The window is set by setup at SS and hold at FF
together, and a delay cell is about twice as slow at SS as at FF. So every
picosecond of hold that FF needs costs about two of setup at SS. top-r13 moved
the key chains to SLVT (``flow/top/key_inputs.tcl``), whose SS to FF ratio is
1.65 against 1.9 for RVT, and restored their hold with SLVT cells alone. The SS
cost of the port buffer fell from 45 to 21 ps. Sign-off read -4.5 ps of setup
and +4.6 ps of hold (timing group on top-r13, stopped once its SS and FF
reports were written), a window 1.2 ps wider than
top-r8's.

The widest misses are on the ``key_valid`` select of the ``stage_data`` mux,
which fans out to 288 bits. Hold at FF needs about 90 ps on its fastest leaf,
while its slowest leaf must meet setup at SS, and the repair puts hold buffers
behind the mux, where they delay the select and the data of that bit alike.

The flow's repair first read the wrong reference register. Each stage's SDC
keeps the register that was nearest the mean arrival when the tree was built,
while sign-off takes the one nearest the mean of the routed tree at each
corner. The constraints now give late budgets the slow corner's register and
early budgets the fast corner's in a session with both corners, and the final
report and the ECO read the project's constraints after extraction. Moving the
budgets again before the repair after detailed routing (top-r16) made the
repair insert 1,638 hold buffers and left -21.7 ps of setup and -32.8 ps of
hold, and was taken back.

The ECO (``flow/top/eco.tcl``) swaps cells for their flavour twins, which share
their layout, one step at a time on single-load cells of failing paths, and
keeps a step only if the other check holds 1 ps. On top-r18 it swapped 123
cells (``build/acl_top/reports/eco_swaps.txt``) and left setup -2.7 ps at SS on
11 ``u_input.stage_meta`` endpoints, whose chains are already all SLVT, and
hold +1.6 ps at FF by its own timing. The filled mesh cost about 3 ps of setup
on these paths, through the capacitance it adds to the clock trunk on M7.

ECO step
--------

``make top-gds`` runs the ECO in the final stage, after the stock finish and
before the stage report and the GDS (``flow/top/eco.tcl``, arguments
``acl_top_ECO_ARGS`` in the Makefile, log ``build/acl_top/logs/eco.log``). It
fills in the supply mesh, extracts the wires again, reads the project's
constraints, and then trades flavours: on each endpoint below 1 ps of setup at
SS it tries LVT and then SLVT twins of the single-load cells on the worst path,
and on each endpoint below 1 ps of hold at FF it tries LVT and then RVT, keeping
a step only if the other check holds 1 ps. Flavour twins share their layout, so
no wire is routed again. It writes the final database, DEF, netlist and SPEF,
and lists its swaps in ``build/acl_top/reports/eco_swaps.txt``.

.. code-block:: text

   eco: 131 endpoints below 1 ps of setup at SS
   eco: 2 endpoints below 1 ps of hold at FF
   eco: 123 cells swapped to another flavour, listed in build/acl_top/reports/eco_swaps.txt
   eco: setup slow worst -2.7 ps at u_input.stage_meta[28]$_DFF_P_/D, 11 endpoints below 0 ps
   eco: hold fast worst 1.6 ps at u_input.stage_data[0]$_DFF_P_/D, 0 endpoints below 0 ps

The timing group on top-r18 also failed the port skew at SS: the result
registers at the spine's head reach 39.5 ps past the mean against 35.5 ps
(5% of the period), where top-r8 read 22.7 ps. The filled mesh slows the clock
most at the head of the spine, which also took the flat insertion to 656.1 ps.

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 5137 s
           fail port_skew/func/SS/clk: 0.039469 ns (at most 0.03545), u_output.res_action[62]$_DFF_P_/CLK at 0.6012, mean 0.5618; 75 of 474 port registers over
   OPEN  slack        35 of 36 items passed, 2570 s
           fail setup/func/SS: -0.00771 ns (at least 0), key_meta[7] to u_input.stage_meta[7]$_DFF_P_/D; 160 of 22802 endpoints miss, by 0.3589 ns in all

The ECO adds no cell, so it cannot mend a path whose cells are all SLVT and
still miss, which is where the key meta chains stand. A clean CI clone of the
commit rebuilt top-r18 to an identical DEF, the ECO included.

Scan inputs of the slices
-------------------------

In ``func`` mode setup into the 16 slice ``scan_in`` pins is dropped, hold
stays timed, and ``shift`` mode times every scan path at 5 ns. The slice's
timing view has no case analysis, so ``scan_in[0]`` into slice 0 read -6.2 ps
in top-r8. ``make check-scan-ports`` backs the exception on both routed
netlists: every ``scan_in`` reaches only SI pins, through buffers, and every
scan enable follows ``scan_en`` uninverted, as do the slices' ``scan_en`` pins.
It fails on ``tests/cases/scan_ports_bad``. A first form of the exception named
the pins with escaped brackets, which the layout tool matched and sign-off did
not (-144 ps on ``scan_in[7]`` in a first timing group run on top-r13); the pins are now
found through the slice instances.

Flow and sign-off
-----------------

The flow read the key inputs 7.7 ps better in setup and 6.0 ps worse in hold
than sign-off on top-r13. Two causes were found and fixed. Each stage's SDC
keeps the reference registers from the time the tree was built, so the final
report and the repair timed the budgets against registers that were no longer
nearest the mean; and the stock report read one SPEF for both corners. The
final report and the ECO now read the project's constraints after extraction,
with each corner's SPEF read for that corner, as sign-off does.

On top-r18 the flow reads setup -2.7 ps and hold +1.6 ps, and sign-off -7.7 ps
and +5.1 ps. The rest comes from the clock tree: sign-off's extraction gives
the trunk more delay than the flow's, 3.8 ps more at the end of the trunk,
9.1 ps at level 2's tap and 12.9 ps at the reference register, against 6.4 ps
more at the capture register. The flow's slack can be trusted to about 5 ps on
these paths, not to the last picosecond.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - Setup at SS, flow and sign-off (ps)
     - Hold at FF, flow and sign-off (ps)
   * - top-r8
     - +0.4 and -5.7
     - -0.6 and +2.5
   * - top-r13
     - +3.2 and -4.5
     - -1.4 and +4.6
   * - top-r18
     - -2.7 and -7.7
     - +1.6 and +5.1

Slice sign-off
--------------

With the design description running all 12 testbench runs, a whole run of the
slice's sign-off (slice-r3, both modes, four jobs, about an hour each) passed every
check but ``record``, because ``runs/signoff.csv`` held no ``timed_endpoints``
figure for the slice. A second whole run with ``--record`` wrote it:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 3436 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS acl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slice is signed off. The top's ``levels`` check, which reads the slice's
whole run, was not run again, since no whole run of the top was made.

Not done in this series
-----------------------

- Clock tree margin: the flat register skew of top-r17 is 135.6 ps at SS
  between ``g_group[3].u_counter.result_value`` and ``u_mgmt.u_core.count``,
  over the 120 ps limit, where top-r8 read 119.6 ps. The tree of top-r13 and
  later differs from top-r8's, and no change to the tree was made. The slice
  clock pins still spread over about 26 ps (level 3 later than the others).
- Global-route overflow: 14 tracks on M6 over the counter macros in top-r18, and
  23 in the slice (slice-r3, not rerun). Detailed routing clears both.
- The slice layout was not rerun, so its overflow and pin spread stand as in
  slice-r3.
- The filled mesh costs the spine's clock the port skew and insertion above. A
  mesh filled in over the slices and the counter block alone, with the spine's
  clock under the 21.6 um mesh, was not tried.
- DRC was not run to its end on top-r18: the decks group was stopped after 110
  of its 736 windows for time. The mesh fill copies the power grid's own via
  arrays at every crossing, which passed DRC in top-r8. LVS passed.
