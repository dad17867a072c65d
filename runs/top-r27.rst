top-r23 to top-r27: third closure round
=======================================

This round closed what the whole sign-off run of top-r21 (commit ``ef52138``)
left failing at ``acl_top``: setup from ``key_valid`` into the management unit,
the VDD drop at the east slices, VSS not solved, and the slice's scan shift
writing its entry memories. It made three RTL changes after the freeze, each
with its report as the reason, and laid out and signed off the slice again.

top-r27 and slice-r6 are the layout of record: a clean clone of commit
``5845f7a`` rebuilt both levels from nothing, with every figure of the flow equal
to top-r26 and slice-r5 of the previous machine (cells, area, slack, overflow).
The sign-off figures below come from runs on top-r27 and slice-r6 unless a row
names another run. The report files of top-r23 to top-r26 were lost with the
machine that made them; their figures here are the ones noted at the time.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Run
     - What changed
   * - slice-r4
     - scan hold on the entry memory writes (commit ``2ea8e50``): the flow
       failed setup by 3.9 ps at the S1 clock gate's enable
   * - slice-r5
     - S1 key register loads at every edge, the S1 gate covers the write fields
       alone (``127cd2b``): setup +0.6 ps at SS, hold +11.9 ps at FF
   * - top-r23
     - first top on the new RTL and slice: write take from registered state
       (``4b855be``), constraints read again after each ECO step (``e86653f``)
   * - top-r24, top-r25
     - route repair against the routed tree's reference (``d5df8dd``), ECO
       hold margin 4 ps (``552b977``), M7 straps at the slices' supply pins
       (``dceb25f``)
   * - top-r26
     - the slices' reset inputs held to their budget in the ECO (``e485e10``)
   * - top-r27, slice-r6
     - clean-clone rebuild of commit ``5845f7a``; same figures as top-r26 and
       slice-r5

1. Setup from ``key_valid`` into the management unit
----------------------------------------------------

Two causes were found and both were fixed. The final ECO delays the key input
registers' leaf clocks, which moves the mean clock arrival that the port
budgets count from, but the flow kept the reference register of its first
read; it now reads the constraints again after each step and in its final
report. And ``key_valid`` drove ``wr_taken`` 213 um across the spine, mostly
repeaters, into ``u_mgmt.u_core.wr_pending`` and the acknowledge; the take is
now decided in the input stage from its own registered state (``stage_op``).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Endpoint, setup at SS
     - top-r21, whole sign-off run
     - top-r27, ``--only timing``
   * - ``u_mgmt.u_core.wr_pending``
     - -8.4 ps from ``key_valid`` (flow +2.0)
     - +156.7 ps from ``u_input.stage_op``
   * - ``u_mgmt.u_cdc_core.ack``
     - failing from ``key_valid`` (the two endpoints -11.5 ps in all)
     - +157.6 ps from ``g_group[0].u_counter.result_valid``
   * - worst setup, SS
     - -8.4 ps
     - +1.178 ps, ``g_reduce[1]...result[44]`` to ``g_reduce[2]...result[18]``
   * - worst hold, FF
     - +5.5 ps
     - +3.158 ps, ``key_valid`` to ``u_input.stage_op``

Reference registers, flow's final report against sign-off's ``reference``
rows (``timing/func/CORNER/sta.tsv``) on the same database:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Corner
     - Flow (top-r27)
     - Sign-off (top-r27)
   * - SS
     - ``g_level[0].u_broadcast.stage_data[281]``, 533.97 ps, mean of 8,632
       registers 533.98 ps
     - ``g_level[0].u_broadcast.stage_data[107]``, 538.60 ps, the clk
       arrival figure 538.60 ps
   * - FF
     - ``g_level[0].u_broadcast.stage_data[115]``, 420.59 ps, mean 420.59 ps
     - ``u_input.stage_ext[62]``, 425.65 ps, the clk arrival figure
       425.65 ps

The two tools do not name the same register, so that part of the item is not
met. Each names a register within 0.01 ps of its own mean, and hundreds of
registers lie that close, so the choice is a tie decided below the reports'
resolution. The flow's arrivals sit 4.6 ps (SS) and 5.1 ps (FF) below
sign-off's on the whole tree, and the flow counts 8,632 registers where
sign-off counted 8,616 in top-r23. The budgets that follow from either
reference differ by those sub-picosecond amounts; the flow's final report
and sign-off agree on the setup slack at SS within 0.7 ps (+1.8 against
+1.178).

2. VDD drop at the east slices, and VSS
---------------------------------------

Sign-off feeds each slice at the middle of its M6 supply pin straps, and the
current runs along M6 to the nearest M7 strap of its net. The M7 pattern
repeats every 10.8 um and is not symmetric about the die's centre, while the
east slices are mirrored: their VDD middle lay 4.03 um from a VDD strap (west:
0.09 um), and the west slices' VSS middle 5.3 um from a VSS strap. The final
stage now adds an M7 strap within 1.5 um of each middle that has none, with
vias to the pin and to the M8 straps (16 straps, ``flow/top/mesh.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Rail
     - top-r21, whole sign-off run
     - top-r27, ``--only grid,ir``
   * - VDD
     - 2.45%, 17.1 mV at the east slices' pin points (x 358.77 um)
     - 1.1824%, 8.28 mV at ``clkbuf_3_1_0_clk_tap_3_out`` (236.466, 748.17);
       east slices' pin points 0.66%
   * - VSS
     - not solved (two M8 pieces unconnected)
     - 1.6354%, 11.4 mV at ``g_slice[6].u_slice`` (92.88, 700.221)
   * - grid
     - 6 of 7 (connected/VSS)
     - 7 of 7
   * - sum with the slice (``check-ir-sum``)
     - VDD 2.82%
     - VDD 0.3653 + 1.1824 = 1.5477%, VSS 0.3239 + 1.6354 = 1.9593%

Maps at 1 um a pixel, full red at 2.5%, with the slices' pin points marked:
``runs/acl_top_ir_r27_vdd.png`` and ``runs/acl_top_ir_r27_vss.png``
(``scripts/ir_map.py`` on sign-off's voltage files); before:
``runs/acl_top_ir_r21.png``. The bump check passes (every point lies on an M9
strap of its net); the bump counts were not changed.

3. Scan shift writes the entry memories
---------------------------------------

Each entry memory wrapper now ANDs its write enable with the slice's
``scan_en`` port (``2ea8e50``). The specification's Test mode section states
that a capture edge can still write one row in each way of a slice, and why
that is acceptable. The shift bench counts writes at the entry memory model:

.. code-block:: text

   scan_shift_tb: entry memories pass: no write in 3472 shift cycles      (slice-r6 netlist)
   scan_shift_tb: PASS, each capture write wrote its way once and no shift wrote a memory   (slice RTL)
   scan_shift_tb: entry memories pass: no write in 6935 shift cycles      (top-r27 netlist)

The same check fails on the slice RTL without the hold (one write on each of
12 memories) and on the slice-r3 netlist (12 memories written in shift);
``make scan-sim-case`` keeps that failure as a bad case.

4. Smaller items
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Before
     - After
   * - slice 6 key hold budget at FF (flat)
     - -5.1 ps (top-r21)
     - -7.9 ps (flat checks of top-r25 and top-r27); the final ECO reads
       -7.4 ps at best; open
   * - slice 5 reset hold budget at FF
     - -2.7 ps (flat, top-r25)
     - +3.2 ps in the ECO of top-r26 and top-r27; the flat check passes it
   * - slice 6 output setup budget
     - 323.4 of 300 ps (top-r21)
     - within budget (flat check of top-r27)
   * - top global route overflow
     - 23 tracks (top-r21)
     - 7 tracks on M6 (top-r23 to top-r27)
   * - gcell edges near the counter block
     - 14 (top-r21)
     - 5 (top-r27, ``check-counter-congestion``)
   * - slice global route overflow
     - 23 tracks (slice-r3)
     - none (slice-r6, by the stage gate's reading)

The slice 6 key hold miss comes from level 3's slice pins, which take the
clock late, against level 3's broadcast registers, which clock early, while
the slice view checks hold against the clock at the slice pin. The ECO steps
the branch cells and the launching leaf buffer to slower flavours while setup
keeps 10 ps of the 480 ps budget: on a copy of top-r22 that gave +0.7 ps, but
in the committed flow 35 pins stay below 1 ps after every step is taken. A
delay cell on the branch needs a routing ECO, which was not tried. The item
stays in ``signoff/pending``. Flat hold slack through those pins is met.

5. Checks
---------

Slice whole run, ``signoff run signoff/acl_slice.toml -j 8 --record`` on
slice-r6, 15:29 to 15:46 on 2026-12-22:

.. code-block:: text

   SIGNOFF PASS acl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Among its groups: slack (setup +2.99 ps, hold +11.6 ps), ir (VDD 0.365%,
VSS 0.324%), drc (73 of 361 windows), lvs, gatesim 24 of 24, bench 15 of 15,
coverage 3 of 3, mutants 29 of 30 and 19 of 20 in control logic (survivors 28
and 100, argued in the design review), power 92.58 mW. Its figures are in
``runs/signoff.csv``; excerpt in ``runs/excerpts/slice-r6-signoff.txt``. The
first whole run on slice-r6 (14:14 to 14:30, from a clean clone) failed only
``record``, since ``runs/signoff.csv`` still held slice-r3's figures (synthesis
cells 20,101 against 19,359); the run above wrote the new ones.

Top ``--only`` runs on top-r27, each with its own ``--out``:

.. code-block:: text

   --only timing    15:29-16:06  PASS parasitics, electrical, slack 36/36, corners, constrained, clocks 16/16, exceptions, sdc
   --only grid,ir   15:47-16:15  PASS grid 7/7, ir 2/2

The project's own scripts on top-r27 and slice-r6:

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Target
     - Result
     - Figure
   * - ``make flat-timing flat-check``
     - FAIL, listed
     - setup +1.8 ps at SS, hold +5.7 ps at FF over both levels; slice 6 key
       hold budget -7.9 ps in func and shift at FF; every other budget and
       counter memory input (worst 70.7 ps) met
   * - ``check-slvt``
     - pass
     - slice 2.18%, top 17.68%, both levels 5.52% of logic cells
   * - ``check-slice-layout``
     - pass
     - utilization 63.5% after routing, channels 11.568 um
   * - ``check-ir-sum``
     - pass
     - VDD 1.5477%, VSS 1.9593%
   * - ``check-counter-congestion``
     - FAIL, listed
     - 5 overflowing gcell edges within 20 um of the counter block
   * - ``check-scan-ports``, ``check-bumps``
     - pass
     -
   * - ``make scan-sim``, ``make xcheck-sim``
     - pass
     - 2 slice chains, 10 top chains, no entry memory write in shift
   * - ``make equiv``
     - pass
     - both routed netlists equal the RTL

A review of the changes by concrete cases is in the design review (sections on
the write take, the scan write, the S1 key and the write report); it found one
fault, a reported write dropped by a core reset, fixed in ``0ac7f62``.

Not run in this round: the top's whole sign-off run, and with it the top's
DRC, LVS, power, gate simulation, coverage and mutants groups on the final
testbench and layout. That run belongs to the release.
