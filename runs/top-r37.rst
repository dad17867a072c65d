top-r36 and top-r37: slice chain head registers and slice output budgets
========================================================================

The flat check of top-r35 left two misses in the slices' budgets, which the
top gives them: every slice's ``scan_in[0]`` used more than its 1,000 ps setup
budget in shift, and slice 3's ``out_cand[24]`` used -0.1 ps of its 0 ps hold
budget at SS and typical. Both are closed in top-r37 at the top. The slice is
release 1.0's (slice-r6) and unchanged, and so is its constraint set.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Run
     - Change against top-r35
     - Result
   * - top-r36
     - a head register in the top before each slice chain (commit
       ``f6af065``), and the route repair's minimum delays on the slices'
       ``scan_in`` inputs and, at a floor of 4 ps, their ``out_cand`` and
       ``scan_out`` outputs
     - flat check passes, but candidates hold use only +0.4 ps at SS
       (slice 3) against +4.3 ps at FF
   * - top-r37
     - the output floor at 8 ps of hold use at FF
     - flat check passes in every session; candidates +3.6 ps at SS
   * - top-r38
     - the slices' supply grid and the flat check's top register mean match
       the slice instances alone, not the head registers (design review
       R4-H)
     - DEF, netlist, SPEF and database equal top-r37's byte for byte; the
       grid warning is gone and the flat check passes over 8,624 top
       registers

1. Slice scan inputs in shift
-----------------------------

The top fed each slice's first chain straight from its port ``scan_in[k]``.
The top's limits give that port 1,000 ps of input delay in shift, and the
slice's constraint set gives the slice pin 1,000 ps from a spine register. The
port buffer and the wire to the slice (about 260 ps) cannot fit between them.

The slice's constraint set is frozen, so the top now launches each slice chain
from a core register, ``g_slice[k].scan_head``, which loads ``scan_in[k]`` gated
by ``scan_en`` and holds 0 in functional operation. This is an RTL change after
freeze. The scan stitch gives the swapped head register's scan input the port's
net after its buffer, and the route repair and the final ECO hold the
``scan_in`` pins to their hold budget with the other slice inputs. Chains 0 to 7
grow from 6,676 to 6,677 flip-flops. The scan port check, which backs the
functional-mode exception on the slices' scan inputs, now also accepts a
two-input AND gate whose other input follows ``scan_en``.

.. list-table:: Setup use of each slice's ``scan_in[0]`` in shift at SS, budget 1,000 ps
   :header-rows: 1
   :widths: 20 40 40

   * - Slice
     - top-r35 (flat check)
     - top-r37 (flat session, by hand)
   * - 0
     - 1,238.2 ps
     - 206.0 ps
   * - 1
     - 1,233.7 ps
     - 216.2 ps
   * - 2
     - 1,286.8 ps
     - 225.3 ps
   * - 3
     - 1,289.1 ps
     - 245.3 ps
   * - 4
     - 1,314.3 ps
     - 232.9 ps
   * - 5
     - 1,282.0 ps
     - 251.7 ps
   * - 6
     - 1,284.8 ps
     - 225.3 ps
   * - 7
     - 1,285.8 ps
     - 228.9 ps

The flat check's ``scan`` group now peaks at the slices' ``scan_in[1]``
(326.4 to 368.0 ps), which the slice's own first chain drives. Hold into the
scan inputs uses at least 13.0 ps at FF (slice 6 ``scan_in[0]``), 37.9 ps at
typical and 71.7 ps at SS. The path into slice 4 at SS reads:

.. code-block:: text

   572.8  g_slice[4].scan_head$_SDFF_PP0_/CLK
   679.9  g_slice[4].scan_head$_SDFF_PP0_/QN
   754.9  g_slice[4].u_slice/scan_in[0]   (slice 4 register mean 522.0, use 232.9 ps)

2. Slice 3's candidate hold
---------------------------

The slice's own report and the flat report of ``out_cand[24]`` at SS, on
top-r35:

.. code-block:: text

   slice alone:  out_cand[24] arrival 690.7 (4.9 fF), required 527.1 (register mean, +8.0 uncertainty,
                 -13.7 common path), slack 163.6
   flat:         out_cand[24] arrival 650.4 (2.3 fF), capture register
                 g_reduce[1].g_present.u_reduce.g_level.captured_odd[24] clocked at 583.7,
                 +8.0 uncertainty, -67.5 common path, +2.9 hold, 0.7 ps of wire:
                 required at the pin 526.4 against slice 3's register mean 526.3

The slice side has 163.6 ps to spare, and the lighter load and sharper clock at
slice 3's pin only move the arrival, which the budget does not count. The
budget is lost on the top's side: level 1's capture register clocks 57 ps after
slice 3's register mean, and the slice's output buffer drives it over 0.7 ps of
wire. The top's hold check there sees the slice view's clock-to-output and reads
124.0 ps of slack, so neither the repair nor sign-off saw the budget.

The route repair now treats the slice outputs as it treats the inputs. Before
its second round it gives each ``out_cand`` and ``scan_out`` edge whose hold use
at FF is below the floor a minimum delay through the pin. The delay moves the
capture check's zero to its value, so the pin's arrival less the slice's
reference, plus the floor and less the repair's margin, asks the capture path
for the floor. At a floor of 4 ps (top-r36) the candidates met it at FF but read
only +0.4 ps at SS, since the capture clock's lead over the slice's registers
grows at SS. A floor of 8 ps at FF (top-r37) leaves 3.6 ps at SS.

.. list-table:: Least hold use of any slice's candidate outputs, budget 0 ps (flat check)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - top-r35
     - top-r36
     - top-r37
   * - SS
     - -0.1 ps (slice 3)
     - +0.4 ps (slice 3)
     - +3.6 ps (slice 3)
   * - typical
     - -0.1 ps (slice 3)
     - +2.5 ps (slice 3)
     - +6.1 ps (slice 3)
   * - FF
     - +1.1 ps (slice 3)
     - +4.3 ps (slice 3)
     - +8.1 ps (slice 3)

In top-r37 the route repair set 8 input and 127 output edges. The candidates'
setup use at SS stays at most 157.9 ps of 300 ps (slice 4).

3. Layout figures
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - top-r35
     - top-r37
   * - Flow setup at SS, hold at FF
     - +1.9 ps, +5.2 ps
     - +1.0 ps, +4.0 ps
   * - Cells, cell area
     - 55,574, 7,630.0 um2
     - 53,283, 7,406.5 um2
   * - Register insertion at SS, skew at SS and FF (flat)
     - 450.9 to 617.0 ps, 114.7 ps, 93.3 ps
     - 449.5 to 607.9 ps, 95.6 ps, 83.0 ps
   * - Global route overflow, edges near the counters
     - 7 tracks, 5 edges
     - 24 tracks, 15 edges
   * - Router violations
     - 0
     - 0

The head registers moved the placement, and the global route overflow at the
counter block grew from 7 to 24 tracks: the old columns at the inner macros'
pin edges, and new edges just below the block (y = 627.6 to 635.6 um). The
router clears them with no violation. The rows ``top_final_overflow`` and
``counter_overflow`` carry the new figures.

4. Checks
---------

Every check below ran on top-r37 over slice-r6. Sign-off ran by groups, each
with its own output folder, since the RTL, the top's layout and its repair
changed but not its floorplan or the slice.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``make flat-timing flat-check``
     - PASS in all six sessions; every slice budget met in all eight
       instances (top-r35: 12 failures)
   * - ``make scan-sim-top``
     - PASS, chains 0 to 7 at 6,677, chain 8 at 6,680 and chain 9 at 862
       flip-flops, none inverting
   * - The same testbench with top-r35's lengths (6,676)
     - fails as it must: chains 0 to 7 FAIL, chains 8 and 9 pass
   * - ``make xcheck-sim-rtl xcheck-sim-netlist``
     - PASS on the changed RTL and on the routed netlists
   * - ``make equiv-top``
     - EQUIVALENT, with ``scan_en`` and ``scan_mode`` at 0
   * - ``make check-scan-ports``
     - PASS once the check accepts an AND gate held low by ``scan_en``
       (before that change it failed on the eight head AND gates); its bad
       case, an AND gate on a data input, still fails
   * - ``make check-slvt``
     - PASS
   * - ``make check-counter-congestion``
     - FAIL, 15 edges within 20 um of the counter block (listed)
   * - ``signoff run --only function,logic`` (``build/func-r37``)
     - 10 passed, frozen N/A; bench 16 of 16, coverage 100% of lines and
       branches, mutants 28 of 30 and 20 of 20 in control (survivors 15 and
       21, as before), gatesim 24 of 24, equiv, rtl, crossings, structure
   * - ``signoff run --only timing`` (``build/timing-r37``)
     - 8 passed; setup +2.722 ps at SS (``g_slice[0].scan_head`` SI), hold
       +3.081 ps at FF, port registers within 19.3 ps of the mean (480 in
       ``func`` with the eight heads, 472 in top-r35)
   * - ``signoff run --only layout`` (``build/layout-r37``)
     - 6 passed, antenna N/A; 0 router violations, 0 opens, IR 1.16% VDD and
       1.54% VSS

.. code-block:: text

   signoff run signoff/acl_top.toml --only timing --out build/timing-r37 -j 8
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=0.709 setup_slack_ns=0.002722 hold_slack_ns=0.003081 timed_endpoints=46122 exceptions=9 excepted_endpoints=1952 max_delays_ns=5.709
   signoff run signoff/acl_top.toml --only function,logic --out build/func-r37 -j 3
   PASS  mutants      2 of 2 items passed
           note: survivor 15 (all): rtl/acl_slice_hash.sv:42: g_slice[2].u_slice.u_bank.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of g_slice[2].u_slice.u_hash.s2_write
           note: survivor 21 (all): rtl/acl_clock_gate.sv:10: g_slice[0].u_slice.u_bank.g_way[0].g_part[0].u_ram.scan_en inverted at pin SE of g_slice[4].u_slice.u_s1_gate.u_icg

Not run on top-r37: DRC and LVS (the decks), and the whole-run checks (levels,
rebuilt, goals, faults, record), which the release run makes. The layout
group's power figure (55.0 mW) counts the slices only as their Liberty views
state, so it is not the whole block's. A review of the change by cases is in
the design review, section *Slice chain head registers and slice output
budgets*.
