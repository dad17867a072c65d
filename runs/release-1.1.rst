Release 1.1
===========

Release 1.1 is one run of ``make -k signoff SIGNOFF_JOBS=14`` on a clean clone
of commit ``b67346ad9e0781658f000878b9f044eb38ecb911``, made beside the
working checkout with ``build/`` linked to an empty cache folder outside the
clone. Nothing in the clone changed during the run, and no other layout or
sign-off run used the machine meanwhile. It rebuilt both levels to GDS, ran the
sign-off command whole on the slice and then on the top, and then the project's
own scripts. ``make handoff RUN_NAME=release-1.1`` and ``make handoff-check``
followed in the same clone.

Both levels give SIGNOFF PASS, with the lock check comparing the locked limits
this time. One of the project's own scripts fails, on the counter overflow that
``signoff/pending`` lists, so the design is not signed off. Every figure of the
flow equals top-r37 over slice-r6 (cells, area, slack, overflow), and the
sign-off figures of the top equal the ``--only`` runs of top-r37 (setup
+2.722 ps, hold +3.081 ps, port skew 19.3 ps) but for the power, which now
counts the slices at their own figure as release 1.0 did.

Times
-----

Times are UTC on 2026-12-23, from the run's log and the dates of the files that
each step wrote.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Step
     - Start
     - End
     - Time
   * - Slice rebuild to GDS and abstract views
     - 05:38:17
     - 05:39:24
     - 1 min
   * - Slice sign-off, ``signoff run signoff/acl_slice.toml -j 14``
     - 05:39:24
     - 05:54:09
     - 15 min
   * - Top rebuild to GDS, with the final ECO
     - 05:54:09
     - 06:00:21
     - 6 min
   * - Top sign-off, ``signoff run signoff/acl_top.toml -j 14``
     - 06:00:21
     - 07:40:28
     - 1 h 40 min
   * - Own scripts
     - 07:40:28
     - 07:42:18
     - 2 min
   * - ``make handoff RUN_NAME=release-1.1``, ``make handoff-check``
     - 07:42:18
     - 07:43:58
     - 2 min

The whole ``make -k signoff`` took 2 h 4 min and ended with exit status 2,
from the one failing script below.

Sign-off verdicts
-----------------

.. code-block:: text

   SIGNOFF PASS acl_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

No item failed at either level. The lock check passed at both (``PASS  lock  2
of 2 items passed``), since the clone stood beside the working checkout. The
main figures:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``acl_slice``
     - ``acl_top``
   * - Setup at SS, hold at FF
     - +2.992 ps, +11.626 ps
     - +2.722 ps, +3.081 ps
   * - Testbench
     - 15 of 15 (through the top)
     - 16 of 16
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 28 of 30, 20 of 20
   * - Gate simulation
     - 24 of 24
     - 24 of 24
   * - DRC
     - 73 of 361 windows, no marker outside the stock rules
     - 736 of 3,680 windows, no marker outside the stock rules
   * - LVS
     - pass
     - pass, with the slices traced to their pins
   * - Power
     - 92.58 mW
     - 795.67 mW
   * - Static IR drop, VDD and VSS
     - 0.365%, 0.324%
     - 1.161%, 1.635%
   * - Port skew
     - 8.5 ps
     - 19.3 ps
   * - Record against ``runs/signoff.csv``
     - 16 of 16
     - 17 of 17

The top's surviving mutants are 15 and 21, both argued in the design review:

.. code-block:: text

   survivor 15 (all): rtl/acl_slice_hash.sv:42: g_slice[2].u_slice.u_bank.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of g_slice[2].u_slice.u_hash.s2_write
   survivor 21 (all): rtl/acl_clock_gate.sv:10: g_slice[0].u_slice.u_bank.g_way[0].g_part[0].u_ram.scan_en inverted at pin SE of g_slice[4].u_slice.u_s1_gate.u_icg

The top's exceptions check notes that the false path into the slices'
``scan_in`` pins in ``func`` needs the project's own proof or assertion. The
testbench assertion ``slice_scan_en_low`` covers it, as the constraints say.
The command's output of both levels is in
``runs/excerpts/release-1.1-signoff.txt``.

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
     - slice 2.18%, top 18.89%, both levels 5.67% of logic cells
   * - ``check-slice-layout``
     - pass
     - utilization 62.6% placed and 63.5% routed, channels 11.568 um
   * - ``check-ir-sum``
     - pass
     - VDD 0.3653 + 1.1613 = 1.5266%, VSS 0.3239 + 1.6354 = 1.9593%
   * - ``check-counter-congestion``
     - FAIL, listed
     - 15 overflowing gcell edges within 20 um of the counter block
   * - ``check-scan-ports``
     - pass
     - slice 6,434 and top 9,486 scan flip-flops deselected by ``scan_en`` = 0;
       each slice chain's ``scan_in`` also reaches its head register's AND gate
   * - ``check-bumps``
     - pass
     - every feed point on an M9 strap of its net
   * - ``make flat-timing flat-check``
     - pass
     - setup +0.8 ps at SS, hold +2.6 ps at FF over both levels; every slice
       budget met in both modes at SS, typical and FF (worst candidates setup
       margin 3.3 ps at slice 6, candidates hold +3.6 ps at SS, scan hold
       +13.0 ps at FF); insertion 449.5 to 607.9 ps and register skew 95.6 ps
       at SS; counter memory inputs hold 56.7 ps at FF
   * - ``make scan-sim``
     - pass
     - 2 slice chains of 3,217 and 10 top chains (6,677 for chains 0 to 7,
       6,680 and 862), no entry memory write in shift
   * - ``make xcheck-sim``
     - pass
     - RTL and routed top, 2,139 core and 758 bus cycles each
   * - ``make write-report-sim``
     - pass
     - 8, 6 and 4 slices
   * - ``make equiv``
     - pass
     - both routed netlists equal to the RTL

The failure, from the run's log:

.. code-block:: text

   FAIL  15 overflowing gcell edges within 20 um of the counter block (15 tracks over); 0 elsewhere

The global route of the top ends with 24 tracks of overflow on 24 gcell edges
(``top_final_overflow``), every one near the counter block, and the router
clears it with 0 violations. The scripts' summaries are in
``runs/excerpts/release-1.1-scripts.txt``.

Hand-off views
--------------

``make handoff`` built nine views a level into ``build/handoff`` (GDS, LEF,
Liberty at SS and FF, netlist, SPEF at SS and FF, and the ``func`` and
``shift`` constraints), each Liberty view in a session of its own corner and
from constraints without port drivers. ``make handoff-check`` read every one
back and matched the manifest:

.. code-block:: text

   handoff-check acl_slice: 9 views read back, manifest matches
   handoff-check acl_top: 9 views read back, manifest matches

The manifest names commit ``b67346a`` and the run ``release-1.1`` for every
view.

Not run
-------

- ``signoff run --release`` and ``--record``: ``make signoff`` passes neither.
  The run's figures were copied into ``runs/signoff.csv`` from its reports.
- The layout pictures: ``make signoff`` does not draw them. After the run,
  ``make top-picture slice-picture`` in the same clone drew them from the run's
  DEF files, and ``runs/acl_top_route.png``, ``acl_top_place.png``,
  ``acl_slice_route.png`` and ``acl_slice_place.png`` are those pictures.
- DRC on the windows that the sign-off command did not draw (it samples 73 of
  361 windows of the slice and 736 of 3,680 of the top).

The records were added in commit ``b7a2e5f``, tagged ``v1.1``, and its design
files are those of the run:

.. code-block:: text

   $ git diff b67346a b7a2e5f -- rtl constraints flow tools tb signoff/*.toml
   $
