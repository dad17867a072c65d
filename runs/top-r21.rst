top-r19 to top-r21: second closure round
========================================

These runs took the top from top-r18 towards sign-off with two RTL changes,
a clock tree rebuilt around the slice pins and the counter memories' clock
gates, a mesh laid by region, and an ECO step on the key input registers'
clocks. The slice views of slice-r3 are unchanged. top-r21 is the layout of
record, and its whole sign-off run is the last section. Figures marked
sign-off come from the sign-off command; the others from the flow's final
report (``build/acl_top/reports/6_final_timing.txt``) or the project's own
scripts named in each place.

Key input window
----------------

The worst setup path at SS and the worst hold path at FF of top-r18 had three
terms that could be removed: the ``key_valid`` select in front of the 288
``stage_data`` bits (62.6 ps at FF on the worst hold path), hold delay beyond
what FF needed, and a capture clock that comes early at SS and late at FF
against the reference register.

The select went first, as an RTL change after the freeze whose reason is that
report: stage 1 now takes ``key_data`` and ``key_meta`` at every edge with no
enable and no select, write data has its own register behind the write gate,
and ``stage_op`` selects after the registers. The change and its review are in
the design review's section on the key capture and counter clock gating
changes.

``scripts/key_window.py`` splits the worst key path of each sign-off report:

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Term (ps)
     - top-r18 SS setup
     - top-r18 FF hold
     - top-r19 SS setup
     - top-r19 FF hold
   * - Path
     - ``key_meta[7]``
     - ``key_valid`` to ``stage_data[3]``
     - ``key_data[31]``
     - ``key_meta[23]``
   * - Reference clock arrival
     - 612.3
     - 392.4
     - 561.4
     - 359.4
   * - Capture clock arrival
     - 486.3
     - 464.6
     - 450.2
     - 445.2
   * - Shared clock path not credited
     - 53.6
     - 45.3
     - 67.4
     - 57.9
   * - Port and port buffer
     - 42.9
     - 13.6
     - 31.8
     - 13.9
   * - Hold buffers
     - 214.3 (7)
     - 12.2 (1)
     - 238.4 (10)
     - 100.5 (9)
   * - Logic
     - 0
     - 62.6
     - 0
     - 0
   * - Slack
     - -7.7
     - +5.1
     - -1.4
     - +15.9

With the select gone, the worst hold path at FF is a plain delay chain, and the
flow read 28.6 to 32.2 ps of hold to spare at FF on the endpoints that were within
2 ps of setup at SS (an STA session on top-r19's final database, every
endpoint below 10 ps of setup, 234 of them). The first five:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Endpoint (top-r19, flow)
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``u_input.stage_key[31]``
     - -0.20
     - +31.12
   * - ``u_input.stage_key[62]``
     - +0.07
     - +28.80
   * - ``u_input.stage_key[144]``
     - +0.66
     - +29.56
   * - ``u_input.stage_key[171]``
     - +0.99
     - +32.23
   * - ``u_input.stage_key[300]``
     - +1.30
     - +32.22

The repair had sized those chains for the
select's fastest leaf, at a 20 ps margin after the tree and 15 ps after
routing. The capture registers' clock still came 111 ps before the reference
at SS and 86 ps after it at FF.

Both remaining terms are answered by one step of the final ECO
(``flow/top/eco.tcl``, ``delay_port_clocks``). The leaf clock buffers of the
``u_input`` registers step from SLVT to LVT and then RVT, the same layout, which
delays the capture clock about twice as much at SS as at FF. A step is kept
only while setup of the port registers improves, hold at FF of every load of
that buffer keeps 6 ps, and the paths that those registers launch keep the
ECO's margins. In top-r20 and top-r21, 17 leaf buffers took 33 steps. Each LVT
step gave about 6.5 ps of setup at SS, and each RVT step about 11 ps for
4.5 ps of hold at FF. The hold delay was not resized per endpoint: shifting the
clock takes the spare hold out of all the chains of one leaf at once, with no
change to the routing.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Key input registers (flow, ps)
     - top-r19
     - top-r20
     - top-r21
   * - Worst setup at SS
     - -1.8
     - +6.7 or better (the worst path is a reduce register)
     - +2.0 or better (the worst path is ``u_mgmt.u_core.wr_pending``)
   * - Worst hold at FF, the SI paths included
     - +9.1
     - +8.5
     - +7.8

In the whole sign-off run of top-r21 no key input register is among the worst
setup paths at SS (those start at +2.2 ps after the two below), and hold at FF
is +5.5 ps. The run misses setup by 8.4 ps on two paths from ``key_valid`` into
the management unit (``u_mgmt.u_core.wr_pending`` and ``u_mgmt.u_cdc_core.ack``),
which the flow read at +2.0 ps. The port budgets count from the register
nearest the mean clock arrival, and in the routed top that is
``u_input.stage_meta[1]``, whose leaf buffer the ECO had slowed. On a scratch copy
of the final stage, delaying those two registers' leaf clock as well and reading
the constraints again after the steps read +3.5 ps in the flow; that was not run
through sign-off and is not committed.

Clock tree and mesh
-------------------

top-r18's slice clock pins spread over 26.7 ps at SS, because the tree builder
buffered level 3's pins along with that level's spine registers. Each level now
has two taps side by side, one for its two slice pins, which the tree builder
leaves alone, and one for the tree of its spine registers
(``flow/top/clock_trunk.tcl``).

That split took away what had balanced the spine registers against the
registers inside the slices. The tree builder had counted the slices' internal
clock latency from their timing view, and without the slice pins in its tree it
put the spine registers 29 to 51 ps before them at SS (top-r20). The flat check
of top-r20 then failed 39 items: register skew 138.8 ps over both levels, and
hold budget misses on the key, write and reset inputs of seven slices. After
the trees are built, buffers now go between each spine tap and its tree, one
at a time while each brings the spine registers closer to the slices' register
mean (``flow/top/after_cts.tcl``, three or four ``BUFx12f`` a level).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Spine registers against the slices' register mean (ps)
     - Level 0
     - Level 1
     - Level 2
     - Level 3
   * - top-r18, SS
     - +1.9
     - +6.1
     - +5.0
     - +25.6
   * - top-r20, SS
     - -34.9
     - -35.1
     - -50.9
     - -29.2
   * - top-r21, SS
     - +2.3
     - +2.0
     - -4.4
     - +6.7
   * - top-r21, FF, after the tree
     - +2.4
     - +2.2
     - -1.7
     - +2.5

The counter memories' new clock gates are taken off the clock net before the
tree, as the memories' pins were, and hung on level 3's tap through one
column buffer each (two before). The tree builder sizes no gate that it builds
no tree below, so they are made ``ICGx4`` SLVT there. Left as ``ICGx1`` RVT in
the first build of top-r19, they put the memories' clock 72 ps after the
registers and the counter add path 78 ps short at global route; sized, the
memories sit 63 ps ahead of level 3's registers at SS in top-r21.

The mesh is still filled in after routing, in the final stage. The tree builder
and the repairs before routing estimate wires from placement, which the M8 and
M9 mesh does not change, and a mesh laid in the floorplan moved placement and
repair in top-r14 and top-r15, which this round did not repeat. Its real load
was measured on one routed database (top-r19): keeping the grid's own 21.6 um
M8 pitch in the spine above and below the counter block
(``spine_keep_outs`` in ``flow/top/mesh.tcl``) moved key setup at SS from -1.8
to -0.2 ps and level 3's latest insertion from 588.0 to 577.6 ps. The M9
straps are filled everywhere, so every bump still lands on a strap
(``make check-bumps``). The spine over the clock trunk has no new M8 strap, and
the trunk keeps its double-spacing rule; no shield was added.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Over both levels (flat timing, ``make flat-check``)
     - Target
     - Limit
     - top-r18
     - top-r21
   * - Insertion at SS
     - 620 ps
     - 650 ps
     - 466 to 656.1
     - 459.1 to 620.2
   * - Register skew at SS
     - 110 ps
     - 120 ps
     - 137.2
     - 102.5
   * - Register skew at FF
     - 110 ps
     - 120 ps
     - 104.3
     - 92.2
   * - Slice pin spread at SS (flow)
     - 15 ps
     -
     - 26.7
     - 11.8
   * - Port registers' skew at SS (sign-off clocks)
     - 30 ps
     - 35.5 ps
     - 39.5
     - 16.9

The flat check of top-r21 leaves three misses, all at slice 6: its key inputs
use -5.1 ps of their 0 ps hold budget at FF, in both modes, and its candidate
outputs use 323.4 ps of their 300 ps setup budget at SS. Flat slack through
both is met (worst setup 1.9 ps, worst hold 7.6 ps over both levels). The reset
input of slice 4, which used -2.0 ps of its hold budget in top-r18, is within
budget.

Counter block IR drop
---------------------

Sign-off counts each counter memory at its Liberty power plus the locked
2 mW. The Liberty view charges 1.345 pJ on every edge of ``rclk`` and
``wclk``, and every counter memory was clocked in every cycle although a group
touches one of its four memories a cycle. As an RTL change after the freeze,
whose reason is top-r17's IR report, each memory port now has its own clock
gate opened by its enable. The count stays conservative against the
requirements' estimate of 2 mW a macro, since the locked 2 mW is added on top
of the view's own power. The grid over the counter block was not changed in
this round.

The whole run of top-r21 reads 2.45% on VDD against the top's 2.0% share, and
the worst point has moved out of the counter block. It is now at the VDD pin
points of the east slices (17.1 mV at x 358.77 um in slices 1, 3, 5 and 7),
where sign-off takes in each slice's 92.09 mW. The counter block's worst cell,
a counter result register, drops 8.0 mV (1.1%), and its clock buffers 8.9 mV.
Summed with the slice's 0.37%, VDD is 2.82%, within the 3% limit but over the
top's share. VSS could not be solved in that run, because two M8 pieces of the
regional mesh were left unconnected (see the whole run below); the rebuilt
final stage, top-r22, joins the grid, and its layout group was not run for
time. The map below uses the same colour scale as top-r17's, full red at 10%.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top, fed from the M9 bumps
     - VDD
     - VSS
     - Worst place
   * - top-r17 (layout group)
     - 4.37%
     - 3.49%
     - counter block
   * - top-r21 (whole run)
     - 2.45%
     - not solved
     - east slices' VDD pins

.. image:: acl_top_ir_r21.png
   :alt: IR drop map of top-r21 on VDD, full red at 10%

Global-route overflow
---------------------

The top ends global route with 23 tracks of overflow in top-r21 (10 in
top-r19, 14 in top-r18), 18 of them on M6, the only horizontal layer over the
counter macros, beside the counter block's lower edge. The tap delay buffers
and the counter gates add cells in the spine there. Detailed routing clears it
with no violation. The routing layers, pin channels and strap pitch at the
counter block were not changed in this round, so the overflow stays listed
(``top_final_overflow``, and ``counter_overflow`` for the 14 edges within 20 um
of the block). One trial on a scratch copy widened the counter block's pin
channels from 6.0 to 7.2 um: 17 tracks at global route, with the counter add
path 5 ps worse there; it was not taken further.

Testbench and review
--------------------

A review of both RTL changes, by concrete cases against the interface
specification, is in the design review (its section on the key capture and
counter clock gating changes). It found no fault, added checks to four
testbench runs, and saw each new check fail on a copy of the RTL with a
deliberate fault. The counter memories' clocks and writes are counted in the
register file's simulation model, which keeps its instance name in every
netlist, so the same checks run on the RTL, on the mutated copy and on the gate
netlists; the sign-off design check refused an earlier version whose probe was
bound into the design. Sign-off mutants on this testbench (``--only`` run):
29 of 30 and 20 of 20 in control logic; mutant 30 is now caught. Coverage stays
at 100% of lines and branches.

Whole sign-off run
------------------

``signoff run signoff/acl_top.toml -j 13 --record`` on commit ``ef52138``,
from 01:06 to 04:20 on 2026-12-22 (3 hours 14 minutes). Its last line:

.. code-block:: text

   SIGNOFF FAIL acl_top (not signed off): 24 passed; failed: gatesim, grid, ir,
   slack, levels; not applicable: frozen, antenna, rebuilt, faults, record

DRC (736 of 3,680 windows), LVS, routing, clocks (port skew 16.9 ps at SS
against 35.5 ps), electrical, power (792 mW, 910 mW in top-r8), coverage (100%
of lines and branches) and mutants (29 of 30, 20 of 20) pass. Each failed item:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Check
     - Item
     - State
   * - slack
     - setup/func/SS: -8.4 ps, 2 of 23,472 endpoints, ``key_valid`` to
       ``u_mgmt.u_core.wr_pending`` and ``u_mgmt.u_cdc_core.ack``
     - open, in ``signoff/pending``
   * - gatesim
     - final/test=errors,seed=9 from every start: the scan shift case held the
       routed netlist in shift, which moves every flip-flop along its chain,
       and then judged results
     - the case was changed after the run (commit ``1bb4e21``): it now judges
       no result in the window and resets both domains after it; the errors
       run passes on the routed and the synthesized netlist from all four
       starts, built with the run's own commands. No sign-off gatesim run was
       made on it
   * - grid
     - connected/VSS: two M8 pieces at the die's top edge, cut by the spine
       keep-out, cross no strap of their net
     - fixed in the mesh (commit ``918ce21``): top-r22, the final stage
       rebuilt from top-r21's routed database, passes grid 7 of 7
       (``--only grid``)
   * - ir
     - drop/VDD 2.45% (at most 2); drop/VSS not solved, since VSS was not in
       one piece
     - VDD open, in ``signoff/pending``; VSS not measured on top-r22, whose
       layout group was not run for time
   * - levels
     - the slice's whole run of slice-r3 says PASS, but the top's RTL changed
       since it (four files of the spine)
     - open: the slice's whole run must be made again on the current RTL
       (see below)

The run's figures are in ``runs/signoff.csv``.

The slice's whole run on the current RTL (``signoff run signoff/acl_slice.toml
-j 14 --record``, started at 04:20 after the top's) was stopped after its first
checks, to give the cores to a clean-clone run of ``make ci`` before the session
ended. levels stays failed until the slice's whole run is made again.

A clean clone of commit ``fe39e8c`` (the flow of top-r22 and this record) ran
``make ci`` in 25 minutes with every step passing, and its top netlist equals
top-r22's.
