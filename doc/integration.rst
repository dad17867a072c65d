Dipolog-ACL integration notes
=============================

Dipolog-ACL sits between the parser and the admission stage of one ingress
pipeline, and 16 copies serve a 12.8 Tb/s switch. You place ``acl_top`` as one
hardened block. It contains eight hardened slices (``acl_slice``) in two
mirrored columns of four around a spine, which holds the top level's logic and
its sixteen counter SRAMs. The ports, registers and timing that you integrate
against are in the interface specification. The block is not signed off yet,
and what stays open is listed under Known limitations.


The block
---------

Outline
~~~~~~~

The block is 451.656 x 796.5 um (359,744 um2), the outline of top-r8 and of
every later run, releases 1.0 and 1.1 among them. Coordinates below are in um from its lower-left corner and come
from the routed layout of top-r8.

Each slice is 185.76 x 187.92 um. Slice k sits at level k/2, level 0 at the
bottom. Even slices are in the west column in orientation R0 and odd slices in
the east column in orientation MY, so both slices of a level turn their pin edge
to the spine.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Item
     - x
     - y
   * - Level 0, slices 0 and 1
     - 0 to 185.76 and 265.896 to 451.656
     - 9.984 to 197.904
   * - Level 1, slices 2 and 3
     - as level 0
     - 209.472 to 397.392
   * - Level 2, slices 4 and 5
     - as level 0
     - 408.96 to 596.88
   * - Level 3, slices 6 and 7
     - as level 0
     - 608.448 to 796.368
   * - Spine
     - 185.76 to 265.896
     - 0 to 796.5
   * - Counter SRAMs, 16 ``fakeregfile_128x64``
     - 202.824 to 248.824
     - 635.136 to 769.536

The channels between levels are 11.57 um wide, and the strip under level 0
carries the clock trunk. The key input registers stand at the foot of the
spine, the result registers at its head and the AHB subordinate at mid-height.

Pins
~~~~

The block has 583 signal pins and one pin each for ``VDD`` and ``VSS``. The
table gives them by edge and layer, counted in the routed layout of top-r8
(top-r17 has the same placement).

.. list-table::
   :header-rows: 1
   :widths: 32 8 10 22 28

   * - Pins
     - Count
     - Edge
     - Layers
     - Position
   * - ``key_valid``, ``key_meta``, ``key_data``
     - 369
     - bottom
     - 184 on M5, 185 on M7
     - x 187.1 to 263.8, under the spine
   * - ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[0]``, ``scan_in[1]``,
       ``scan_in[8]``
     - 6
     - bottom
     - M5, except ``scan_en`` and ``scan_in[8]`` on M7
     - ``scan_in[0]`` at x 186.9, the others at x 264.0 to 264.8
   * - ``res_valid``, ``res_action``, ``res_hit``, ``res_tag``, ``res_error``
     - 102
     - top
     - 51 on M5, 51 on M7
     - x 187.9 to 263.1, above the spine
   * - ``scan_out[6]``, ``scan_out[7]``, ``scan_out[8]``
     - 3
     - top
     - M5, M5, M7
     - x 187.1, 264.5, 263.8
   * - ``ahb_*``
     - 86
     - west
     - 43 on M4, 43 on M6
     - y 398.5 to 407.6, in the channel between levels 1 and 2
   * - ``hclk``, ``hresetn``
     - 2
     - west
     - M4, M6
     - y 400.5, 400.7
   * - ``clk``
     - 1
     - west
     - M6
     - y 5.0, at the bottom-left corner
   * - ``scan_in[2]``, ``scan_in[4]``, ``scan_in[6]``, ``scan_in[9]``
     - 4
     - west
     - M6
     - y 206.1, 407.9, 605.1, 407.7
   * - ``scan_out[0]``, ``scan_out[2]``, ``scan_out[4]``, ``scan_out[9]``
     - 4
     - west
     - M4
     - y 201.3, 398.5, 600.3, 407.8
   * - ``scan_in[3]``, ``scan_in[5]``, ``scan_in[7]``
     - 3
     - east
     - M6
     - y 206.1, 405.6, 605.1
   * - ``scan_out[1]``, ``scan_out[3]``, ``scan_out[5]``
     - 3
     - east
     - M4
     - y 201.3, 400.8, 600.3

That makes 375 pins on the bottom edge, 105 on the top edge, 97 on the west edge
and 6 on the east edge. The chain pins of slice k lie next to it, ``scan_in[k]``
below its level and ``scan_out[k]`` above, in the channels or, for levels 0 and
3, on the bottom and top edges beside the spine. The supply pins are shapes of
the power grid on the east and west edges (74 on M8 for each net, with stubs on
M1, M2 and M6). The block is fed from bumps on M9 instead, as described under
Supply.

Routing layers
~~~~~~~~~~~~~~

The slices use M1 to M6 and the top M1 to M7. M7 crosses the slices for the
top's wires and its supply straps, and M8 and M9 carry the supply mesh alone.
Route no signal on M8 or M9 over the block. The top's abstract is written with
every layer that the block occupies blocked over its whole area, M1 to M9, so
your router sees the block as one blockage.


Hand-off views
--------------

``make handoff`` builds the views of both levels from the routed databases
into ``build/handoff/``, one folder per level. None of them is committed. Pass the name of the run, for example
``make handoff RUN_NAME=top-r18``, so that the manifest records it.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - Files, in ``build/handoff/LEVEL/``
     - Content
   * - Layout
     - ``LEVEL.gds``
     - Routed layout. The top's file has the eight slices merged in.
   * - Abstract
     - ``LEVEL.lef``
     - Pins, routing blockages and supply pins. The slice's supply pins are
       on M6.
   * - Timing model
     - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``
     - Liberty at SS and FF, written from the routed parasitics
   * - Netlist
     - ``LEVEL.v``
     - Routed Verilog netlist. The top's netlist holds the slices as blocks.
   * - Parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``
     - SPEF at SS and FF
   * - Constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - The level's constraint set in each mode, the slice's being the frozen
       set described under Slice constraints

The timing models are written one corner a session, with that corner's
libraries alone, without port drivers and with no source latency at ``clk``.
You add the latency from your clock root to the pin (see Clock). One extraction
with one set of RC rules serves both corners, so both SPEF files of a level are
the same file. The constraint files are the project's constraints read on the
routed clock tree and written out again, with the reference register from
which the port budgets count named as a pin. The top's files name one reference
register for the SS budgets and one for the FF budgets. The top's netlist links
against the slice views of the same hand-off.

Note that ``write_timing_model`` leaves out path exceptions given with
``-through`` or ``-to``. The top's model can therefore be tighter than its
constraints where such an exception applies. The one such exception, setup into
the slices' scan inputs in ``func``, lies behind the chains' head registers
(see Scan test), so no port path of the top's model crosses it.

Both SRAMs have a timing view at the typical corner only: ``fakeram_256x128`` in
the slices and ``fakeregfile_128x64`` in the top. The timing models, and any
timing that you run on the netlists with the SPEF and SDC, use that view at SS
and at FF, so every path through an SRAM is an estimate. The constraints derate
these macros by 10% instead of the 5% that other cells get. Sign-off adds the
estimates of 3 mW per ``fakeram_256x128`` and 2 mW per ``fakeregfile_128x64`` to
the power that the SRAMs' views give, so the figures under Power and IR drop
rest on both.

``build/handoff/MANIFEST.tsv`` lists every file with its level, view, corner or
mode, size and SHA-256, the commit it was built from (marked ``-dirty`` when the
working tree had changes), the run name, the stamp of the level's last layout
stage (``final``) and its source.

``make handoff-check`` reads every view back with open tools and prints one
line per view. It fails when a view is missing, empty or unreadable, or when its
content falls short:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Read-back
   * - LEF
     - Read alone with the technology LEF into a fresh OpenROAD session. It
       must be a block with signal pins, a power and a ground pin and routing
       blockages.
   * - Liberty
     - Each corner alone in a fresh OpenSTA session, in a wrapper that times
       setup and hold at one input and clock to output at one output
       (``in_valid`` and ``out_cand[0]`` of the slice, ``key_valid`` and
       ``res_valid`` of the top)
   * - Netlist, SPEF, SDC
     - Netlist linked at both corners, both SPEF files read with no loaded net
       left without wires, each mode's constraints read with every reference
       pin found in the netlist
   * - GDS
     - Read in KLayout. It must hold one top cell, named after the level, and
       the top's file must hold eight slice instances with content.
   * - Manifest
     - Every row matches its file

The pin counts of the abstract and the timing models must also equal the
netlist's ports. The abstract, timing models and netlist are looked up by the
same cell name as the GDS. ``make handoff-check-case`` shows the check failing
on a copy of the hand-off with a cut abstract, an empty SPEF and a missing
constraint file. The rules are in ``tools/handoff.mk``, and the scripts
in ``flow/handoff/`` and ``scripts/handoff_*.py``.


Slice constraints
-----------------

One constraint set (``constraints/acl_slice.sdc``) serves all eight slice
placements, and ``signoff/acl_slice.toml`` holds the slice's sign-off
configuration. The set was revised once, from the first flat run with extracted
parasitics (top-r7), and is frozen. Every budget counts from the mean clock
arrival at the slice's registers. The clock is expected at the slice's ``clk``
pin 330 ps after the top's clock root in every placement, at SS with derates,
and the set gives that as source latency. Inputs are driven by
``BUFx4_ASAP7_75t_R``, outputs load 4 fF, and the clock uncertainty is 21 ps
for setup and 8 ps for hold.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Ports
     - Direction
     - Maximum in ``func`` (ps)
     - Maximum in ``shift`` (ps)
     - Minimum (ps)
   * - ``in_valid``, ``in_key`` (key)
     - in
     - 480
     - 1,000
     - 0
   * - ``in_wr_en``, ``in_wr_kind``, ``in_wr_row``, ``in_wr_way``,
       ``in_wr_ext`` (write)
     - in
     - 480
     - 1,000
     - 0
   * - ``rst_n`` (reset)
     - in
     - 480
     - 1,000
     - 0
   * - ``scan_in``
     - in
     - 480
     - 1,000
     - 0
   * - ``out_cand`` (candidates)
     - out
     - 300
     - 1,000
     - 0
   * - ``scan_out``
     - out
     - 300
     - 1,000
     - 0
   * - ``scan_en``
     - in
     - held at 0
     - held at 1
     -

The first set gave every group 400 ps. The sign-off configuration gives the
``in_*`` ports 480 ps, the ``out_*`` and ``scan_out`` ports 300 ps and the other
ports a default of 400 ps in ``func``, and every port 1.0 ns in ``shift``.

``make flat-timing flat-check`` times the routed top with its eight slices flat
and reports every port group of every instance: the external delay that the top
leaves the group, its margin against the budget and the flat slack through the
group's pins. The groups are the key, write, reset and scan inputs and the
candidate and scan outputs. The table gives the worst group of each instance in
the release 1.2 run (commit ``2746863``). Setup is at SS, and hold is the worst
of both modes at SS, typical and FF. The run record *Slice constraint revision*
gives the figures before the budgets were revised.

.. list-table:: Slice port budgets in the flat check, release 1.2 (ps)
   :header-rows: 1

   * - Instance
     - ``func`` setup margin
     - ``func`` setup slack
     - ``shift`` setup slack
     - Hold margin
     - Hold slack
   * - ``g_slice[0].u_slice``
     - 101.7
     - 141.7
     - 4,432.7
     - 8.5
     - 55.9
   * - ``g_slice[1].u_slice``
     - 81.1
     - 142.0
     - 4,433.0
     - 12.6
     - 61.3
   * - ``g_slice[2].u_slice``
     - 30.9
     - 80.0
     - 4,371.0
     - 3.0
     - 38.2
   * - ``g_slice[3].u_slice``
     - 37.2
     - 85.7
     - 4,376.7
     - 9.9
     - 52.5
   * - ``g_slice[4].u_slice``
     - 71.4
     - 102.8
     - 4,393.8
     - -4.6
     - 37.6
   * - ``g_slice[5].u_slice``
     - 63.9
     - 95.1
     - 4,386.1
     - 13.6
     - 60.6
   * - ``g_slice[6].u_slice``
     - 55.5
     - 96.0
     - 4,387.0
     - 4.0
     - 46.3
   * - ``g_slice[7].u_slice``
     - 34.2
     - 81.1
     - 4,372.1
     - 9.2
     - 61.8

Every margin is positive but one, and in ``shift`` every group keeps at least
550.9 ps of its 1,000 ps. The smallest setup margin is slice 2's key inputs,
30.9 ps of their 480 ps (``in_key[297]``). Slice 4's ``scan_in[0]`` uses -4.6
ps of its 0 ps hold budget at FF, in both modes, while the flat hold slack
through it is +58.1 ps. The item is listed in ``signoff/pending``. The next
smallest hold margin is slice 2's candidate outputs, 3.0 ps at SS
(``out_cand[212]``). Each slice's ``scan_in[0]`` is launched by a head
register of the spine (see *Scan test*), and the scan inputs use at most 361.6
ps of their 1,000 ps in ``shift``.


Clock
-----

Drive ``clk`` from the clock tap that the block shares with the parser. The pin
is on M6 at the bottom-left corner. Inside the block a trunk of SLVT clock
inverters runs along the bottom strip to the spine and up to a balanced split
with two taps per level, one for both slices of the level and one for the tree
of its spine registers, which buffers hold at the slices' register mean.

The block needs the following from the pin to its registers, over every
register of both levels. Insertion is taken at SS with derates and the port's
driving cell, and skew as the timer measures it (derates applied, common path
removed). The figures come from the flat timing of the release 1.2 run
(``make flat-timing flat-check``, commit ``2746863``).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Item
     - Limit
     - Measured, release 1.2
   * - Insertion, registers
     - at most 650 ps
     - 458.1 to 617.9 ps at SS, 354.4 to 486.7 ps at FF
   * - Skew, registers
     - at most 120 ps
     - 109.9 ps at SS, 87.3 ps at FF
   * - Insertion, memory clock pins
     -
     - 402.9 to 530.2 ps at SS, 326.0 to 425.2 ps at FF
   * - Skew, every sink with the memory clock pins
     -
     - 233.3 ps at SS, 164.2 ps at FF

The limits count registers, as the clock plan budgets them. The 16 counter
memories are clocked on purpose through their own clock gates, hung on level
3's tap ahead of the registers, which gives their inputs hold time and their
read data more of the cycle. The 96 entry memories likewise take the clock
ahead of their slice's registers. Setup and hold are timed at every memory pin
instead, and the worst hold at a counter memory input is 54.5 ps at FF.

The budgets on ``key_*`` and ``res_*`` count from the mean clock arrival at the
block's registers, which is how the sign-off timer measures them. The parser
must launch ``key_*`` and the admission stage must capture ``res_*`` from the
shared tap, with an insertion delay that matches the block's mean arrival within
the skew budget. The table gives the arrival that the sign-off timer takes as
that mean in the release 1.2 run, from the ``clk`` pin.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Corner
     - Mean ``clk`` arrival at the block's registers (ns)
   * - SS, 0.63 V, 100 C
     - 0.546
   * - Typical
     - 0.466
   * - FF (fast corner)
     - 0.431

The earliest and latest arrival at the key input registers
(``u_input.stage_*``) and at the result registers (``u_output.*``) are not
published by group. The range over every register of both levels bounds them:
0.458 to 0.618 ns at SS and 0.354 to 0.487 ns at FF, with derates, in the same
run.

The port budgets of the top in ``func`` are given below. Every input is driven
by ``BUFx4_ASAP7_75t_R`` and every minimum delay is 0. In ``shift`` both clocks
run at 5.0 ns, every port has 1,000 ps and every port loads 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 14 22 24

   * - Ports
     - Clock
     - Budget (ps)
     - Load
   * - ``key_*``
     - ``clk``
     - 285 input delay
     - 2 fF
   * - ``res_*``
     - ``clk``
     - 320 output delay
     - 10 fF
   * - ``ahb_*`` inputs and ``hresetn``
     - ``hclk``
     - 1,000 input delay
     - 5 fF
   * - ``ahb_*`` outputs
     - ``hclk``
     - 1,000 output delay
     - 5 fF
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - ``clk``
     - 285 input, 320 output delay
     - 5 fF
   * - ``scan_in[9]``, ``scan_out[9]``
     - ``hclk``
     - 285 input, 320 output delay
     - 5 fF
   * - ``rst_n``
     - none
     - at most 709 to the first synchronizer stage, no hold
     - 5 fF

``hclk`` is asynchronous to ``clk``. ``scan_en`` and ``scan_mode`` are held at 0
in ``func``.


Supply
------

The top is fed from a microbump array on M9. Each pad sits over the M9 straps of
its own rail, three of them a pad.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Item
     - ``VDD``
     - ``VSS``
   * - Bumps
     - 180
     - 170
   * - Pitch in x and y
     - 43.2 um
     - 43.2 um
   * - First bump centre (um)
     - (12.8, 24.0)
     - (23.6, 45.6)
   * - Pad
     - 16 um square
     - 16 um square
   * - M9 strap centres (vertical), um from the left edge
     - 5.6 + 7.2n
     - 2.0 + 7.2n
   * - M8 strap centres (horizontal), um from the bottom edge
     - 5.6 + 7.2n
     - 2.0 + 7.2n

The ``VSS`` array is offset by (10.8, 21.6) um from the ``VDD`` array, so no two
bumps are closer than 24 um. The M8 and M9 straps are 1.6 um wide at a 7.2 um
pitch per rail, except M8 in the spine above and below the counter block, which
keeps 21.6 um over the clock trunk (top-r20 and later; every strap at 7.2 um in
top-r17 and top-r18). The power grid lays them at 21.6 um, and the final stage
fills in the straps between, since they carry no signals (in top-r8 the mesh
stayed at 21.6 um).
``scripts/bumps.py`` generates the sign-off's feed points from this array
(``signoff/acl_top.bumps.toml``, one point every 4 um along each strap under a
pad), and ``make check-bumps`` checks that every point lies on an M9 strap of
its own net in the layout.

Below the mesh, M7 straps of each rail run over the whole block and join the
slices' supply pins, which are on M6. Note that the abstract does not show the
M9 straps as pins, so take the bump positions from the table above.


Power and IR drop
-----------------

Power is taken from the sustained workload of the testbench (seed 1) at the
typical corner, in the release 1.2 run (commit ``2746863``).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Power
     - Run
   * - Whole block
     - 795.7 mW
     - release 1.2, sign-off of ``acl_top``
   * - Of it, in macros
     - 775.7 mW
     - release 1.2, sign-off of ``acl_top``
   * - One slice
     - 92.58 mW
     - release 1.2, sign-off of ``acl_slice``
   * - Of it, in the entry SRAMs
     - 83.08 mW
     - release 1.2, sign-off of ``acl_slice``

The top counts each slice at the 92.58 mW of its own run. The power of the
counter SRAMs is only what their Liberty view and the estimate of 2 mW per
``fakeregfile_128x64`` give, and the slices' SRAMs rest on the estimate of 3 mW
per ``fakeram_256x128`` in the same way. The activity comes from a simulation
without cell delays, so glitch power is left out. Every power and IR drop figure
is an estimate for these reasons.

The static drops of the two levels add, so the 3% static limit per rail is
split into 1.0% for the slice and 2.0% for the top. Sign-off feeds the top at
the points of ``signoff/acl_top.bumps.toml`` on the M9 straps under the bumps,
and the slice at its M6 supply pins.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Level
     - ``VDD``
     - ``VSS``
     - Limit
   * - Slice
     - 0.365%
     - 0.324%
     - 1.0%
   * - Top, fed from the bumps
     - 1.198%
     - 1.635%
     - 2.0%
   * - Sum (``make check-ir-sum``)
     - 1.564%
     - 1.959%
     - 3.0%

All are met in the release 1.2 run, where the top's worst drop is 8.39 mV on
VDD and 11.4 mV on VSS. Each counter SRAM port is clocked only in the cycles that
use it, which keeps the counter block's own drop low. The run records
*top-r18*, *top-r21* and *top-r23 to top-r27* give the earlier grids, from
74% at the die edges in top-r8 to the present mesh.


Resets
------

``rst_n`` may be asserted and released at any time, without regard to ``clk``,
but it must stay low for at least two rising edges of ``clk``. ``hresetn`` must
be asserted and released on ``hclk`` edges, as AHB requires. At power-up, assert
both resets together for at least 10 ``hclk`` cycles, with both clocks running.
Keys sent in the cycles around a core reset are ignored as the interface
specification states, so the parser must not rely on their results.


Scan test
---------

The block has ten scan chains, each from ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 8 are clocked by ``clk`` and chain 9 by ``hclk``. To shift, hold
``scan_mode`` and ``scan_en`` at 1 and pulse both clocks together, at a period
of 5 ns or more. Capture with ``scan_en`` at 0 and ``scan_mode`` at 1. The
chains do not invert, so a bit shifted into ``scan_in[k]`` appears unchanged at
``scan_out[k]`` after as many cycles as the chain has flip-flops. Every
``scan_out`` reads 0 while ``scan_mode`` is 0.

.. list-table:: Scan chains of the routed top, release 1.2
   :header-rows: 1
   :widths: 14 56 15 15

   * - Chain
     - Order from ``scan_in[k]``
     - Flip-flops
     - Clock
   * - 0 to 7
     - head register ``g_slice[k].scan_head``, slice k's chains 0 and 1
       (6,434 flip-flops), then 265 flip-flops of the top beside slice k
     - 6,700
     - ``clk``
   * - 8
     - flip-flops of the top, bottom edge to top edge
     - 6,700
     - ``clk``
   * - 9
     - flip-flops of the management unit's fabric side
     - 862
     - ``hclk``

The head register sits between the port and the slice, because the slice's
constraints give its scan inputs 1,000 ps from a register of the spine in shift.
It loads ``scan_in[k]`` while ``scan_en`` is 1 and holds 0 in functional
operation. The lengths come from the chain trace of the routed netlists
(``make scan-sim-top``), and the scan shift simulation passes with them.

Software bring-up
-----------------

Masks, displacement tables, entries and counters hold unknown values after
power-up, and a core reset keeps whatever they hold. Before you send traffic:

#. For every slice, write the mask, all 64 displacement words and all 1,024
   ways, with an all-zero entry in every way that holds no rule.
#. Read and clear every counter, 512 per group and 2,048 in all, with
   ``READ_CLEAR_COUNTER``.
#. Run ``CLEAR_PARITY``.

After each command, poll ``STATUS`` until busy reads 0 and check that aborted is
0. Write commands need cycles without a key, so send no keys during bring-up or
leave gaps between them.

After scan test, run the whole sequence again with both resets applied as at
power-up. Scan shift and capture change every register, and a capture cycle
can write entry memories with pattern data (interface specification, section
Test mode).


Known limitations
-----------------

* A counter command waits, and busy stays 1, for as long as every key's winner
  in its group uses the command's memory and names neither the command's
  counter nor the one whose increment the group holds aside. Any key that names
  either counter, misses or uses another memory ends the wait (interface
  specification, section Requests that meet).
* The rule loader does not always place a full tuple. Of 1,024 random rules it
  places 99.07% on average over seeds 1 to 10 (1,006 to 1,022 per seed). You
  must place the rules that it reports as unplaced in another slice with a
  suitable mask, or reject the rule set.
* Every item that is still open at either level is listed in
  ``signoff/pending`` and summed up in the status paragraph of the repository's
  overview: the global route overflow at the counter block. Read them before
  you accept the block.
