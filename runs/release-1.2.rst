Release 1.2
===========

Release 1.2 is one run of ``make -k signoff SIGNOFF_JOBS=14`` on a clean clone
of commit ``2746863b6d7c450e0179a7dea8b255b9076c2338``, made beside the
working checkout with ``build/`` linked to an empty cache folder outside the
clone. Nothing in the clone changed during the run, and no other layout or
sign-off run used the machine meanwhile. It rebuilt both levels to GDS, ran the
sign-off command whole on the slice and then on the top, and then the project's
own scripts. ``make counter-paths``, ``make handoff RUN_NAME=release-1.2`` and
``make handoff-check`` followed in the same clone.

The release carries group 3 first in the action merge and the counter groups'
held-increment change, laid out again at full size (run record *counter-r1 and
top-r39 to top-r41*). Both levels give SIGNOFF PASS. Two of the project's own
scripts fail, each on an item that ``signoff/pending`` lists, so the design is
not signed off. The slice's DEF equals the one built in the working checkout
from the same, unchanged slice sources, and the top's DEF equals top-r41's,
byte for byte.

Times
-----

Times are UTC on 2026-12-23 and 2026-12-24, from the run's log and the dates of
the files that each step wrote.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Step
     - Start
     - End
     - Time
   * - Slice rebuild to GDS and abstract views
     - 22:33:19
     - 22:34:37
     - 1 min
   * - Slice sign-off, ``signoff run signoff/acl_slice.toml -j 14``
     - 22:34:37
     - 22:50:44
     - 16 min
   * - Top rebuild to GDS, with the final ECO
     - 22:50:44
     - 22:55:37
     - 5 min
   * - Top sign-off, ``signoff run signoff/acl_top.toml -j 14``
     - 22:55:37
     - 00:31:50
     - 1 h 36 min
   * - Own scripts
     - 00:31:50
     - 00:33:58
     - 2 min
   * - ``make counter-paths``, ``make handoff RUN_NAME=release-1.2``, ``make handoff-check``
     - 00:33:58
     - 00:35:55
     - 2 min

The whole ``make -k signoff`` took 2 h 1 min and ended with exit status 2,
from the two failing scripts below.

Sign-off verdicts
-----------------

.. code-block:: text

   SIGNOFF PASS acl_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

No item failed at either level, and the lock check compared the locked limits
at both. The record check of the top compared the run with the figures that
top-r41 had renewed (17 of 17 items). The main figures:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``acl_slice``
     - ``acl_top``
   * - Setup at SS, hold at FF
     - +2.992 ps, +11.626 ps
     - +1.480 ps, +5.147 ps
   * - Testbench
     - 15 of 15 (through the top)
     - 16 of 16
   * - Coverage, lines and branches
     - 100%, 100%
     - 99.8%, 98.4%
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 28 of 30, 20 of 20
   * - Gate simulation
     - 24 of 24
     - 24 of 24
   * - LVS
     - pass
     - pass, with the slices traced to their pins
   * - Power
     - 92.58 mW
     - 795.72 mW
   * - Static IR drop, VDD and VSS
     - 0.365%, 0.324%
     - 1.198%, 1.635%
   * - Port skew
     - 8.5 ps
     - 23.5 ps

The top's surviving mutants are 15 and 21, as in release 1.1, both argued in
the design review. The mutant of the counter group that counter-r1's first
function run left alive (``cmd_side_same`` stuck at 1) is caught. The command's
output of both levels is in ``runs/excerpts/release-1.2-signoff.txt``.

Own scripts
-----------

.. list-table::
   :header-rows: 1
   :widths: 32 14 54

   * - Script
     - Result
     - Figure
   * - ``check-slvt``
     - pass
     - top 17.67%, both levels 5.50% of logic cells
   * - ``check-slice-layout``
     - pass
     - utilization 62.6% placed and 63.5% routed, channels 11.568 um
   * - ``check-ir-sum``
     - pass
     - VDD 0.3653 + 1.1983 = 1.5636%, VSS 0.3239 + 1.6354 = 1.9593%
   * - ``check-counter-congestion``
     - FAIL, listed
     - 11 overflowing gcell edges within 20 um of the counter block
   * - ``check-scan-ports``
     - pass
     - slice 6,434 and top 9,690 scan flip-flops deselected by ``scan_en`` = 0
   * - ``check-bumps``
     - pass
     - every feed point on an M9 strap of its net
   * - ``make flat-timing flat-check``
     - FAIL, listed
     - setup +5.1 ps at SS and hold +4.0 ps at FF over both levels; every
       slice budget met but the scan hold budget of ``g_slice[4]``, which
       ``scan_in[0]`` uses to -4.6 ps at FF (flat hold slack through that pin
       +58.1 ps); insertion 458.1 to 617.9 ps and register skew 109.9 ps at
       SS; counter memory inputs hold 54.5 ps at FF
   * - ``make scan-sim``
     - pass
     - 2 slice chains of 3,217 and 10 top chains (6,700 for chains 0 to 8, and
       862), no entry memory write in shift
   * - ``make xcheck-sim``
     - pass
     - RTL and routed top, 2,139 core and 758 bus cycles each
   * - ``make write-report-sim``
     - pass
     - 8, 6 and 4 slices
   * - ``make equiv``
     - pass
     - both routed netlists equal to the RTL
   * - ``make counter-paths``
     - report
     - worst add and bypass path +38.4 ps at SS, group 1
       ``k_write_data[39]`` from the read data of ``g_ram[2]``

The failures, from the run's log:

.. code-block:: text

   FAIL  11 overflowing gcell edges within 20 um of the counter block (11 tracks over); 0 elsewhere
   FAIL  func_fast ports: g_slice[4].u_slice scan hold uses -4.6 ps against a budget of 0 ps at g_slice[4].u_slice/scan_in[0]
   FAIL  shift_fast ports: g_slice[4].u_slice scan hold uses -4.6 ps against a budget of 0 ps at g_slice[4].u_slice/scan_in[0]

The first is DR-10, as in every release. The second is new: the top's route
repair held that slice input at +4.1 ps of hold use by its own timing, against
a margin of 1 ps, and the flat timing, which reads the slice's inside rather
than its view, puts it 8.7 ps lower. No path misses, since the flat hold slack
through the pin is +58.1 ps, but the slice's budget is broken, so the item is
listed as ``flat_slice4_scan_hold``. A larger slice hold margin in the top's
final ECO would mend it in the next layout. The global route of the top ends
with 12 tracks of overflow on 12 gcell edges (``top_final_overflow``), all near
the counter block, and the router clears it with 0 violations. The scripts'
summaries are in ``runs/excerpts/release-1.2-scripts.txt``.

Hand-off views
--------------

``make handoff`` built nine views a level into ``build/handoff``, each Liberty
view in a session of its own corner and from constraints without port drivers.
``make handoff-check`` read every one back and matched the manifest:

.. code-block:: text

   handoff-check acl_slice: 9 views read back, manifest matches
   handoff-check acl_top: 9 views read back, manifest matches

The manifest names commit ``2746863`` and the run ``release-1.2`` for every
view.

Not run
-------

- ``signoff run --release`` and ``--record``: ``make signoff`` passes neither.
  The run's figures were copied into ``runs/signoff.csv`` from its reports.
- The layout pictures: after the run, ``make top-picture slice-picture`` in the
  same clone drew them from the run's DEF files, and
  ``runs/acl_top_route.png``, ``acl_top_place.png``, ``acl_slice_route.png``
  and ``acl_slice_place.png`` are those pictures (the slice's are unchanged).
- DRC on the windows that the sign-off command did not draw.
- The continuous integration run of the record commit is not part of the
  release run.

The records were added in commit ``98f5feb``, tagged ``v1.2``, and its design
files are those of the run:

.. code-block:: text

   $ git diff 2746863 98f5feb -- rtl constraints flow tools tb signoff/*.toml
   $
