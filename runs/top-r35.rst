top-r28 to top-r35: fourth closure round
=========================================

This round follows release 1.0 (commit ``6b72337``), whose run left two of the
project's own scripts failing: the flat check (slice 6's key inputs use -7.9 ps
of their 0 ps hold budget at FF) and the counter congestion check (5 gcell
edges). It also kills or argues the top's surviving mutants, derives the write
report count, and holds the false path into the slices' ``scan_in`` pins by a
testbench assertion. Every layout run started from the release's slice
(slice-r6, rebuilt unchanged) and differs from it only at the top.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Run
     - Change against release 1.0
     - Result
   * - top-r28
     - counter macro rows 2.16 um apart, and a delay cell after the clock tree
       at each slice input short of 6 ps of its budget
     - no delay cell inserted; global route overflow 18 tracks
   * - top-r29
     - the delay cells after the clock tree alone
     - no delay cell inserted, so the flow did what release 1.0 did
   * - top-r30
     - counter block shifted 0.27 um east
     - global route overflow 26 tracks (to global route only)
   * - top-r31
     - counter pin channels 8.0 um wide in place of 6.0
     - global route overflow 10 tracks (to global route only)
   * - top-r32
     - each level's broadcast clock gates hung on that level's tap
     - slice 6 key hold use +31.5 ps, but register skew 153.2 ps at SS and
       insertion up to 646.9 ps; rejected
   * - top-r33
     - route repair holds each slice input short of 4 ps of hold use to its
       budget (commits ``2ac9699``, ``757afbb``)
     - flat check passes every slice budget; counter congestion still 5 edges
   * - top-r34
     - the same flow on main with the testbench changes, rebuilt from nothing
     - the figures of top-r33
   * - top-r35
     - after the review below: a value for each edge, none below the view's
       own check, the write inputs held too, and the wires extracted before
       the values are set (commits ``bf9f470``, ``df18cb7``)
     - flat check passes every slice budget, slice 6 keys +3.1 ps; see Checks

1. Slice 6 key hold budget
--------------------------

The slice is signed off with a minimum input delay of 0 ps from the mean clock
arrival at its registers. The top's timing view of the slice checks hold only
against the clock at the slice pin, so the top's repair never saw the budget.
On the release's routed layout, the worst pin reads as follows at FF:

.. code-block:: text

   g_level[3].u_broadcast.stage_data[70]/CLK   365.3 ps   (through clk_tap_2, level 2's tap)
   g_slice[6].u_slice/in_key[70] arrival       419.1 ps
   slice 6 clock pin mean 302.2 + register mean inside 124.3 = reference 426.5 ps
   budget use 419.1 - 426.5 = -7.4 ps   (flat check -7.9 ps)

The placer puts every level's broadcast clock gates beside the level below
(level 3's at y = 449.6 um, in level 2), and the trunk hangs each load on the
tap of the level it sits beside. Level 3's broadcast registers therefore clock
from level 2's earlier tap.

Three fixes were tried:

- Delay cells at the pins after the clock tree (top-r28, top-r29). The wire
  estimate there put slice 6's worst key pin at +24.6 ps, against -7.4 ps once
  routed and extracted, so no pin qualified. The step was dropped.
- Each level's broadcast gates on their own level's tap (top-r32). Slice 6's
  keys rose to +31.5 ps, but level 3's tree grew to reach the gates beside
  level 2, its spine registers came +30 ps late against the slices' mean at SS,
  and the flat check failed register skew (153.2 ps at SS, 129.2 ps at FF) and
  slice 4's candidate hold budget (-1.3 ps). Rejected.
- The budget as the route repair's own check (top-r33). Before its second
  round, the route repair gives each slice input with less than 4 ps of hold use
  a minimum delay that turns the view's hold check into the budget, less the
  repair's hold margin. A minimum delay at the pin still counts from the slice's
  clock pin with the view's hold time and the common path credit (with 124.3 ps
  the required time went from 372.8 to 497.1 ps), so each pin gets the
  reference plus the floor less the repair's margin and its required time. The
  final ECO's flavour steps then read the budget on the extracted layout as
  before.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0
     - top-r33
     - top-r35
   * - Slice input edges given a minimum delay
     - none
     - 42 pins
     - 85 edges
   * - Slice 6 key hold use at FF (flat check)
     - -7.9 ps
     - +2.5 ps
     - +3.1 ps
   * - Least hold margin of any slice group at FF (flat check)
     - -7.9 ps (slice 6 key)
     - +1.1 ps (slice 3 candidates)
     - +1.1 ps (slice 3 candidates)
   * - Most setup use of a slice input at SS (flat check), budget 480 ps
     - 448.8 ps (slice 7 write)
     - 448.8 ps (slice 7 write)
     - 448.8 ps (slice 7 write)
   * - Flow setup at SS, hold at FF
     - +1.8 ps, +5.4 ps
     - +1.9 ps, +5.2 ps
     - +1.9 ps, +5.2 ps
   * - Cells, cell area
     - 55,454, 7,621.9 um2
     - 55,569, 7,629.7 um2
     - 55,574, 7,630.0 um2
   * - Register insertion at SS, skew at SS and FF (flat)
     - 450.9 to 617.0 ps, 114.7 ps, 93.3 ps
     - the same
     - the same

Every slice input of all eight instances is within its budget in both modes,
with at least 31.2 ps of setup margin at SS, and flat hold slack is met at
every endpoint. The candidate outputs of slice 3 (+1.1 ps) are captured by the
top's registers and were never short. A review of the repair by concrete cases
(design review, section *Slice hold budget and write completion*) found that
the first version took each pin's value from one edge, set it on stale wires
and left the write inputs out; top-r35 fixes all three. The flat check still
judges the hold budgets at FF alone, and has no group for the slices' scan
pins; both are listed there as open.

2. Counter block congestion
---------------------------

The release's global route overflows on 7 gcell edges, all within the counter
block, in the columns at x = 217.2 um and x = 233.7 um: the pin edges of the
two inner counter macros. Over a macro M6 is the only horizontal layer, and
the nets there are the key bits of level 3 on their way across the spine to
slices 6 and 7 (``net12106`` to ``in_key[210]`` of both), the counter memories'
read data (``rdata_out``) and the counter logic in the pin channels.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Attempt
     - Reasoning
     - Global route overflow
   * - Release 1.0
     -
     - 7 tracks (5 edges by the check)
   * - Rows 2.16 um apart (top-r28)
     - gaps give the crossing nets M2 and M4
     - 18 tracks, at the same two columns and in the gaps
   * - Block 0.27 um east (top-r30)
     - pin edges off the gcell boundary
     - 26 tracks
   * - Pin channels 8.0 um (top-r31)
     - room for the channel logic beside the pins
     - 10 tracks, the columns moved with the pin edges

None improves on the release, and the overflow follows the inner macros' pin
edges in each. The settings went back to those of release 1.0, and
``top_final_overflow`` and ``counter_overflow`` stay listed with the release's
figures. The router clears the overflow with no violation in every run.

3. Surviving mutants
--------------------

The ways run reads back, in every slice and every way, the counter of a rule
whose index takes each bit at 0 and at 1, and now fails on survivor 2. Survivors
15 and 21 are equivalent at every port and count that the interface
specification defines, and are argued in the design review with their cases: a
probe of the S1 gated clock sees 21, but the sign-off design check fails a
testbench that reaches inside the design. The white-box testbench below counts
those pulses outside the sign-off testbench.

.. code-block:: text

   signoff run signoff/acl_top.toml --only bench,coverage,mutants --out build/func-r1 -j 6   (00:20 to 00:31)
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed   (28 of 30, 20 of 20 in control; survivors 15 and 21)

4. Write report count
---------------------

The interface specification, section *Write completion*, now derives the
count: with the take at edge e, level j's entry memories are written at
e+5+j, so slices 6 and 7 write at e+8, the edge after which the management unit
reports. No port shows a report one cycle early, since the core reset reaches
the management unit before the slices. ``make write-report-sim`` runs a
white-box RTL testbench, at 8, 6 and 4 slices, that checks each write's load
edges (broadcast, S1 to S3, mask, displacement, entry memories) and report edge
against that table in every slice, and each slice's S1 gate pulses against its
enable. ``make write-report-sim-case`` keeps two bad copies that must fail:

.. code-block:: text

   write_report_tb: FAIL, done before the entry memory write in slices 6 7, done earlier than the table in slices 0 1 2 3 4 5 6 7   (WRITE_LANDING = 7)
   write_report_tb: FAIL, S1 gated clock off its enable in slices 0 1 2 3 4 5 6 7, write registers loaded off the table in slices 0 1 2 3 4 5 6 7   (SE inverted)

A mask or displacement word loaded one stage late, in a copy of the slice RTL
run by hand, fails with "mask or displacement word loaded off the table".

5. Scan inputs in functional mode
---------------------------------

The testbench now drives random values into every ``scan_in`` port in
functional runs, and the assertion ``slice_scan_en_low`` holds ``scan_en`` at 0
at every core clock edge of functional operation, which is what the false path
into the slices' ``scan_in`` pins rests on. The constraints name it above the
exception. With ``+scan_en_pulse`` it fails:

.. code-block:: text

   bad case: scan_en raised for one cycle after 100 keys
   %Error: acl_tb.sv:139: Assertion failed in acl_tb.slice_scan_en_low: slice_scan_en_low: scan_en is 1 at core clock edge 54995 of functional operation

6. Flat check at every corner
-----------------------------

The review also found that the flat check judged the slices' hold budgets at FF
alone and had no group for the scan pins. It now runs six sessions (both modes
at SS, typical and FF), takes each slice's register mean at the session's own
corner, judges hold at every corner and setup at SS, and adds the groups
``scan`` and ``scan_out``. Its bad case gained a planted miss for each new
rule. On top-r35 it finds two misses that the earlier check could not see:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Miss
     - Figure
     - Cause
   * - ``scan_in[0]`` setup in ``shift``, every slice
     - 1,233.7 to 1,314.3 ps of 1,000 ps (slice 4 worst)
     - the top's ``scan_in[k]`` port already takes 1,000 ps in ``shift``, and
       its wire adds about 260 ps, so the two constraint sets cannot both hold
   * - slice 3 ``out_cand[24]`` hold at SS and typical
     - -0.1 ps of 0 ps (+1.1 ps at FF)
     - captured by level 1's reduce stage on its gated clock; flat hold slack
       124.0 ps at SS

Worst hold use per group over the eight slices at SS, typical and FF: key 51.4,
22.3 and 3.1 ps; write 46.0, 21.6 and 6.1 ps; reset 58.9, 28.4 and 9.1 ps;
``scan`` 100.1, 62.3 and 40.3 ps; ``scan_out`` 30.0, 21.1 and 14.4 ps. Both
misses are listed in ``signoff/pending``.

Checks
------

On top-r35 over slice-r6, from main's build:

.. code-block:: text

   signoff run signoff/acl_top.toml --only timing --out build/timing-r35 -j 12   (00:52 to 01:29)
   PASS  electrical, parasitics, slack 36/36, corners, exceptions, constrained, clocks 16/16, sdc
   setup +1.24 ps at SS, hold +3.124 ps at FF, port skew 19.3 ps

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Script
     - Result
     - Figure
   * - ``make flat-timing flat-check``, four sessions
     - pass
     - setup +1.9 ps at SS, hold +5.7 ps at FF over both levels; every slice
       budget of every instance met in both modes; counter memory inputs
       70.7 ps
   * - ``make flat-timing flat-check``, six sessions (section 6)
     - FAIL, listed
     - the two misses of section 6
   * - ``check-counter-congestion``
     - FAIL, listed
     - 5 overflowing gcell edges, as in release 1.0
   * - ``check-slvt``
     - pass
     - top 17.87%, both levels 5.57%
   * - ``make scan-sim``, ``make xcheck-sim``
     - pass
     - 2 slice chains, 10 top chains, no entry memory write in shift
   * - ``make equiv``
     - pass
     - both routed netlists equal the RTL
   * - ``make write-report-sim`` and its bad cases
     - pass
     - as in section 4

The testbench, coverage and mutants ran on the new testbench (section 3). Not
run in this round: the whole sign-off run of either level, and with it the
top's grid, IR, DRC, LVS, power and gate-level simulation groups. The change
adds 120 cells and no supply. Those come with release 1.1.
