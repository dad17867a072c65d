Release 1.0
===========

Release 1.0 is one run of ``make -k signoff SIGNOFF_JOBS=14`` on a clean clone
of commit ``6b72337946fec8f992780287e24ea0db38ee3852``, with ``build/`` linked
to an empty cache folder outside the clone and nothing changed in the clone
during the run. It rebuilt both levels to GDS, ran the sign-off command whole on
the slice and then on the top, and then the project's own scripts. No other
layout or sign-off run used the machine meanwhile. ``make handoff`` and ``make
handoff-check`` followed in the same clone.

Both levels give SIGNOFF PASS. Two of the project's own scripts fail, both on
items that ``signoff/pending`` lists, so the design is not signed off. Every
figure of the flow equals top-r27 over slice-r6 (cells, area, slack, overflow),
and the sign-off figures equal the ``--only`` runs of top-r27 where both exist.

Times
-----

Times are UTC on 2026-12-22 and 2026-12-23, from the log of the run and the
dates of the files that each step wrote.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Step
     - Start
     - End
     - Time
   * - Slice rebuild to GDS and abstract views
     - 22:09:58
     - 22:11:06
     - 1 min
   * - Slice sign-off, ``signoff run signoff/acl_slice.toml -j 14``
     - 22:11:06
     - 22:21:53
     - 11 min
   * - Top rebuild to GDS, with the final ECO
     - 22:21:53
     - 22:26:08
     - 4 min
   * - Top sign-off, ``signoff run signoff/acl_top.toml -j 14``
     - 22:26:08
     - 23:53:57
     - 1 h 28 min
   * - Own scripts
     - 23:53:57
     - 23:55:54
     - 2 min
   * - ``make handoff``, ``make handoff-check``
     - 00:01:05
     - 00:03:15
     - 2 min

The whole ``make -k signoff`` took 1 h 46 min and ended with exit status 2,
from the two failing scripts below.

Sign-off verdicts
-----------------

.. code-block:: text

   SIGNOFF PASS acl_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acl_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

No item failed at either level. The lock check had nothing to compare, because
the clone stands outside the folder that holds the locked limits; ``signoff
lock`` in the working checkout on the same limit files printed ``LOCK PASS``.
The main figures:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``acl_slice``
     - ``acl_top``
   * - Setup at SS, hold at FF
     - +2.99 ps, +11.6 ps
     - +1.178 ps, +3.158 ps
   * - Testbench
     - 15 of 15 (through the top)
     - 16 of 16
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 27 of 30, 20 of 20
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
     - 795.8 mW
   * - Static IR drop, VDD and VSS
     - 0.365%, 0.324%
     - 1.182%, 1.635%
   * - Port skew
     -
     - 19.2 ps
   * - Record against ``runs/signoff.csv``
     - 16 of 16
     - 17 of 17

The surviving mutants are slice 28 and 100, argued in the design review, and
top 2, 15 and 21:

.. code-block:: text

   survivor 2 (all): rtl/acl_slice_compare.sv:44: g_slice[2].u_slice.u_compare.s6_counter[14] inverted (Yosys's $dff, pin Q, bit 5 of 9)
   survivor 15 (all): rtl/acl_slice_hash.sv:42: g_slice[2].u_slice.u_bank.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of g_slice[2].u_slice.u_hash.s2_write
   survivor 21 (all): rtl/acl_clock_gate.sv:10: g_slice[0].u_slice.u_bank.g_way[0].g_part[0].u_ram.scan_en inverted at pin SE of g_slice[4].u_slice.u_s1_gate.u_icg

The top's exceptions check notes that the false path into the slices'
``scan_in`` pins in ``func`` (constraints of the top, section on slice scan
inputs in functional mode) needs the project's own proof or assertion; release
1.0 has neither. The command's output of both levels is in
``runs/excerpts/release-1.0-signoff.txt``.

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
     - slice 2.18%, top 17.68%, both levels 5.52% of logic cells
   * - ``check-slice-layout``
     - pass
     - utilization 62.6% placed and 63.5% routed, channels 11.568 um
   * - ``check-ir-sum``
     - pass
     - VDD 0.3653 + 1.1824 = 1.5477%, VSS 0.3239 + 1.6354 = 1.9593%
   * - ``check-counter-congestion``
     - FAIL, listed
     - 5 overflowing gcell edges within 20 um of the counter block
   * - ``check-scan-ports``
     - pass
     - slice 6,434 and top 9,478 scan flip-flops deselected by ``scan_en`` = 0
   * - ``check-bumps``
     - pass
     - every feed point on an M9 strap of its net
   * - ``make flat-timing flat-check``
     - FAIL, listed
     - setup +1.8 ps at SS, hold +5.7 ps at FF over both levels; slice 6 key
       hold budget -7.9 ps at FF in ``func`` and ``shift``; insertion 450.9 to
       617.0 ps and skew 114.7 ps at SS over every register; counter memory
       inputs hold 70.7 ps at FF
   * - ``make scan-sim``
     - pass
     - 2 slice chains and 10 top chains, no entry memory write in shift
   * - ``make xcheck-sim``
     - pass
     - RTL and routed top, 2,139 core and 758 bus cycles each
   * - ``make equiv``
     - pass
     - both routed netlists equal to the RTL

The two failures, from the run's log:

.. code-block:: text

   FAIL  5 overflowing gcell edges within 20 um of the counter block (5 tracks over); 0 elsewhere
   FAIL  func_fast ports: g_slice[6].u_slice key uses -7.9 ps against a budget of 0 ps at g_slice[6].u_slice/in_key[70]
   FAIL  shift_fast ports: g_slice[6].u_slice key uses -7.9 ps against a budget of 0 ps at g_slice[6].u_slice/in_key[70]

The scripts' summaries are in ``runs/excerpts/release-1.0-scripts.txt``.

Hand-off views
--------------

``make handoff`` built nine views a level into ``build/handoff`` (GDS, LEF,
Liberty at SS and FF, netlist, SPEF at SS and FF, and the ``func`` and
``shift`` constraints), and ``make handoff-check`` read every one back and
matched the manifest:

.. code-block:: text

   handoff-check acl_slice: 9 views read back, manifest matches
   handoff-check acl_top: 9 views read back, manifest matches

The manifest names commit ``6b72337`` for every view. Its run column reads
``unnamed``, because ``make handoff`` was called without ``RUN_NAME``; a
second call with ``RUN_NAME=release-1.0`` rebuilt nothing and left the rows as
they were.

Not run
-------

- ``signoff run --release`` and ``--record``: ``make signoff`` passes neither.
  The run's figures were copied into ``runs/signoff.csv`` from its reports.
- The layout pictures: ``make signoff`` does not draw them. The pictures in
  ``runs/`` are of top-r27, whose layout has the same figures.
- DRC on the windows that the sign-off command did not draw (it samples 73 of
  361 windows of the slice and 736 of 3,680 of the top).

The design files of the tag are those of the run:

.. code-block:: text

   $ git diff 6b72337 v1.0 -- rtl constraints flow tools tb signoff/*.toml
   $
