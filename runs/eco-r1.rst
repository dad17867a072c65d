ECO eco-r1: group 3 first in the action merge
=============================================

eco-r1 is the first run of the functional ECO that makes group 3 lead the
merged action (merge order 3, 0, 1, 2), on release 1.1's routed top. The
patches in ``eco/`` change the merge, the model, the testbench and the
specification in a copy of release 1.1's sources (``make eco-source``). The
ECO stage (``make top-eco``) synthesizes the patched sources with the top's
script, finds the registers whose input cone changed, brings the new cones
into the routed database, sweeps the dead logic, places, repairs and routes the
new cells with every released cell locked, fills and extracts. The run was made
in the working checkout at commit ``9ffe45e`` over release 1.1's databases,
rebuilt there byte for byte (the same DEF, netlist and GDS as the release run).

Estimate before the layout
--------------------------

``scripts/eco_cones.py`` compares every register's input cone in the released
and the patched synthesis netlists. 4,693 of 15,272 cones differ in structure,
since synthesis maps the logic around the merge afresh, but only 64 differ in
function (2,116 cones compared on every input pattern, 2,577 on 65,536 random
patterns). They are the data pins of ``u_merge.merge_action``, all inside the
declared scope ``u_merge.*``.

.. code-block:: text

   changed registers: 64 data pins (u_merge.merge_action)
   cells to add: 278, the patched cones' logic cells
   cells that become dead: 233 of the 241 logic cells in the released cones (8 also feed unchanged endpoints); the layout's own repair cells on those nets come on top
   start points: 132 (132 existing nets gain loads, 0 constants)
   nets to reroute: 410 = 278 new nets (the patched cones' internal nets and the nets into the data pins) + 132 start nets that gain loads

The targets of the ECO's sign-off configuration were set from this estimate.
Cells added may reach 278 and as many repair buffers as the released cones
held, which were 12, so at most 290. Nets rerouted start from the 410 nets of
the cones and the 12 of those buffers. The router also rewires nets beside the
changed ones, and the sign-off command counts every net whose wires differ. A
first trial of an earlier version of the same stage on the same start counted
1,281 such nets, about two neighbours for each changed net, so the target is
1,300. This run counted 1,294. No released cell
may move. The neighbour factor comes from that trial, not from the cone alone.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Release 1.1
     - eco-r1
     - Target
   * - Cells added, sign-off ``frozen``
     -
     - 279 (278 of the cones, 1 buffer)
     - at most 290
   * - Cells removed
     -
     - 245 (233 of the old cones, 12 of their repair buffers)
     - listed in the frozen table
   * - Released cells moved
     -
     - 0
     - 0
   * - Nets rerouted, sign-off ``frozen``
     -
     - 1,294 (422 by the stage's own count)
     - at most 1,300
   * - Router violations
     - 0
     - 0
     - 0
   * - Setup of the merge registers at SS
     - 151.9 ps (design review, E-D)
     - 22.5 ps
     - 1 ps margin
   * - Hold of the merge registers at FF
     -
     - 43.7 ps
     - 4 ps margin
   * - Stage report, setup at SS and hold at FF
     - +1.0 ps, +4.0 ps
     - -11.2 ps at ``res_action[52]``, +4.4 ps
     -
   * - The same against release 1.1's port references
     - +1.0 ps, +2.5 ps
     - +1.0 ps, +2.5 ps
     -
   * - Cells, cell area
     - 53,283, 7,406.5 um2
     - 53,317, 7,409.5 um2
     -

The first route of the new cones missed setup at the merge registers by
33.8 ps after extraction, since placement estimates take the new select nets
(66 and 65 loads) for shorter than the router makes them. Two rounds of repair
on extracted wires, each routing again only the nets it changed, brought them
to +22.5 ps. The stage takes 2 min 27 s at 8 threads: synthesis 14 s, cones
13 s, layout 91 s (detailed routing 32 s), GDS 29 s.

The ``res_action`` ports read -11.2 ps in the stage's own report because the
constraints count the port budgets from the register nearest the mean clock
arrival, and after the ECO that is another register, with less clock path in
common with ``u_output``. Its data arrival is release 1.1's, and against release
1.1's reference registers the ECO changes no port path. The sign-off command
picks its own reference and passes (below). The flat check picks a third one
and fails, which ``signoff/pending`` lists as ``eco_flat_res_setup``.

``runs/acl_top_eco_route.png`` is the routed ECO's top, drawn from its DEF by
``make top-eco-picture``. At this scale it looks as release 1.1's does, since
279 new cells among 53,317 do not show.

Checks of the ECO's netlist
---------------------------

``make eco-checks eco-frozen`` on the routed ECO, 2 min 14 s at 4 threads:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Check
     - Result
     - Report line
   * - ``eco-bench-old``, release 1.1's testbench (ties run) on the ECO's netlist
     - fails, as it must
     - ``BENCH FAIL: 124 mismatches in test ties, first: ... got hit 1001 action
       d51906a576d664cf ..., expected hit 1001 action 76d664cfd51906a5``, only
       the action differs
   * - ``eco-bench-new``, the patched testbench (ties and workload runs) on the
       ECO's netlist
     - pass
     - ``BENCH PASS`` in both, all 16 merge patterns seen
   * - ``eco-bench-case``, the patched testbench on release 1.1's netlist
     - fails, as it must
     - ``BENCH FAIL: 103 mismatches in test ties``, only the action differs
   * - ``eco-equiv``, the ECO's netlist against the patched RTL
     - pass
     - ``EQUIVALENT (exit 0)``
   * - ``eco-equiv-case``, release 1.1's netlist against the patched RTL
     - unequal, as it must be
     - ``NOT-EQUIVALENT (exit 1)``, first difference on ``res_action``
   * - ``eco-scan-sim``
     - pass
     - 10 chains of the release's lengths (6,677 for chains 0 to 7, 6,680 and
       862) and flip-flop order, ``scan_shift_tb: PASS``
   * - ``eco-xcheck-sim``
     - pass
     - ``reset_xcheck_tb: PASS``
   * - ``eco-flat-timing eco-flat-check``, with release 1.1's slices
     - FAIL, listed
     - every slice budget of all eight instances passes in both modes at SS,
       typical and FF (worst candidates setup margin 1.4 ps at slice 6, hold
       3.6 ps at slice 3); ``FAIL func_slow slack: worst setup -11.1 ps, total
       negative -383.9 ps, at res_action[52]``
   * - ``eco-frozen``
     - pass
     - the committed frozen table lists exactly the 245 removed cells

The cone check's bad case (``make top-eco-cones-case``, a scope that leaves out
the merge) fails with ``FAIL 64 changed endpoints lie outside the scope``, and
the frozen table's generator refuses a list that names a cell twice
(``make eco-frozen-case``).

Sign-off
--------

``signoff run signoff/acl_top_eco.toml -j 12`` ran whole on the ECO's top from
08:33 to 10:02 UTC. Its configuration includes the top's limits unchanged, the
frozen table and the goals above.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 286 s
           note: placement: frozen.except allows 245 changes
   PASS  slack        36 of 36 items passed, 3095 s
   PASS  goals        6 of 6 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for acl_top_eco: run once with --record, and commit it
   SIGNOFF FAIL acl_top_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

Every check but the record passed: ports, pins, pin order, outline, clock tree
and placement unchanged from release 1.1's routed top, the testbench (16 of
16), coverage (100% of lines and branches), mutants (28 of 30 with survivors 15
and 21 as in release 1.1, 20 of 20 in control logic), gate simulation,
equivalence, DRC, LVS, grid, IR drop, routing and every timing check. The frozen
table's figures are 279 cells added, 245 removed, 0 resized, 0 moved and 1,294
nets rerouted, all within the goals (at most 290 added, 0 moved and 1,300
rerouted). The command picks its own port reference and gives setup +2.681 ps
at SS and hold +3.081 ps at FF (release 1.1: +2.722 ps and +3.081 ps), port
skew 19.3 ps, power 795.68 mW and IR drop 1.635% on VSS.

The record check failed because ``runs/signoff.csv`` had no rows for
``acl_top_eco``. They were copied into it from this run's report afterwards,
so that the next whole run compares against them. The command's output is in
``runs/excerpts/eco-r1-signoff.txt``.

Not run
-------

- Release 1.2: the clean-clone run of ``make -k signoff`` with the ECO has not
  been made.
- ``make handoff`` of the ECO's views was run on this layout in development
  (``RUN_NAME=eco-dev``), and ``make handoff-check`` read its nine views back;
  no hand-off was made under a release name.
- CI of commit ``3b6e8b5`` on a clean clone with an empty HOME passed in 16 min
  with the ECO's steps (``ci-eco-route`` 177 s at 4 threads).
