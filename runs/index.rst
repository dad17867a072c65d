Runs
====

Each row is one run of the flow or of a sign-off check that decided
something. Slack is at SS for setup and FF for hold, in ps, from the flow's own
stage report unless the row says sign-off. Area is standard-cell area. The
sign-off command writes ``signoff.csv`` here with ``signoff run --record``; it
holds the main figures of the last recorded run of each level, against which
the command's record check compares later runs. The figures of the release runs
were copied into it from their reports, since ``make signoff`` does not record.
It holds the figures of the release 1.2 run at both levels.

The whole sign-off runs of slice-r3 and top-r8 are in :doc:`signoff-r8`.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 10 8 10 10 8 12 30

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - slice-r1
     - acl_slice
     - GDS
     - +53.6 (sign-off +18)
     - 0
     - +11.5 (sign-off +14)
     - 0
     - 0
     - 4,273
     - :doc:`slice-r1`
   * - top-r1
     - acl_top
     - placement
     - -300
     - not kept
     - not kept
     - not run
     - not run
     - not kept
     - :doc:`top-place`
   * - top-r2
     - acl_top
     - placement
     - -18
     - not kept
     - not kept
     - not run
     - not run
     - not kept
     - :doc:`top-place`
   * - top-r3
     - acl_top
     - placement
     - +7.6
     - 0
     - +17.1
     - not run
     - not run
     - 5,989
     - :doc:`top-place`
   * - bench-r1
     - acl_top
     - RTL testbench
     -
     -
     -
     -
     -
     -
     - :doc:`bench-r1`
   * - mutants-r1
     - acl_top
     - RTL mutants
     -
     -
     -
     -
     -
     -
     - :doc:`bench-r1`
   * - bench-r2
     - acl_top
     - RTL testbench
     -
     -
     -
     -
     -
     -
     - :doc:`bench-r1`
   * - mutants-r2
     - acl_top
     - RTL mutants
     -
     -
     -
     -
     -
     -
     - :doc:`bench-r1`
   * - slice-r2
     - acl_slice
     - GDS, sign-off timing, layout, decks
     - +33.4 (sign-off +38.5)
     - 0
     - +10.6 (sign-off +14.4)
     - 0
     - 0
     - 4,260
     - :doc:`slice-r1`
   * - top-r4
     - acl_top
     - GDS, sign-off timing
     - -78.6 (sign-off -77.2)
     - -2,731
     - -21.3 (sign-off -17.7)
     - 2 after repair
     - 0
     - 7,014
     - :doc:`top-r4`
   * - top-r5
     - acl_top
     - GDS (clean rebuild in CI)
     - -20.4
     - -1,285
     - +0.6
     - 23
     - 0
     - 7,024
     - :doc:`top-r4`
   * - top-r6
     - acl_top
     - GDS (clean rebuild)
     - -20.4
     - -1,285
     - +0.6
     - 23
     - 0
     - 7,024
     - :doc:`top-r7`
   * - top-r7
     - acl_top
     - GDS, flat timing, part of a whole sign-off run
     - -4.1 (flat -4.1)
     - -33
     - +1.9 (flat -8.6)
     - 9
     - 0
     - 7,085
     - :doc:`top-r7`
   * - slice-r3
     - acl_slice
     - GDS, whole sign-off run
     - +5.5 (sign-off +1.7)
     - 0
     - +9.3 (sign-off +11.2)
     - 0
     - 0
     - 4,313
     - :doc:`rebudget`
   * - top-r8
     - acl_top
     - GDS, flat timing, whole sign-off run
     - +0.4 (flat -4.8, sign-off -6.2)
     - 0 (sign-off -249)
     - -0.6 (flat met, sign-off +2.5)
     - 11
     - 0
     - 7,501
     - :doc:`top-r7`
   * - top-r9
     - acl_top
     - global route (stopped)
     - +0.3
     - 0
     - not kept
     - 41
     - not run
     - not kept
     - :doc:`top-r7`
   * - top-r10
     - acl_top
     - GDS
     - -10.1
     - -396
     - -6.5
     - 13
     - 0
     - 7,578
     - :doc:`top-r7`
   * - top-r11
     - acl_top
     - GDS, flat timing
     - +1.5 (flat -3.9)
     - 0
     - +4.5 (flat met)
     - 8
     - 0
     - 7,591
     - :doc:`top-r7`
   * - top-r12
     - acl_top
     - GDS
     - -3.0
     - -7.6
     - +0.2
     - 11
     - 0
     - 7,468
     - :doc:`top-r7`
   * - top-r13
     - acl_top
     - GDS, timing group
     - +3.2 (sign-off -4.5)
     - 0
     - -1.4 (sign-off +4.6)
     - 14
     - 0
     - 7,398
     - :doc:`top-r18`
   * - top-r14
     - acl_top
     - GDS
     - +2.0
     - 0
     - -15.8
     - 7
     - 0
     - not kept
     - :doc:`top-r18`
   * - top-r15
     - acl_top
     - GDS
     - -0.9
     - -2.1
     - -41.2
     - not kept
     - 0
     - 7,351
     - :doc:`top-r18`
   * - top-r16
     - acl_top
     - GDS
     - -21.7
     - -743
     - -32.8
     - not kept
     - 0
     - 7,401
     - :doc:`top-r18`
   * - top-r17
     - acl_top
     - GDS, layout group
     - -2.7 (sign-off -7.7)
     - -46.0
     - +0.8 (sign-off +4.1)
     - 14
     - 0
     - 7,398
     - :doc:`top-r18`
   * - top-r18
     - acl_top
     - GDS, timing and decks groups
     - -2.7 (sign-off -7.7)
     - -13.5
     - +1.6 (sign-off +5.1)
     - 14
     - 0
     - 7,398
     - :doc:`top-r18`
   * - top-r19
     - acl_top
     - GDS, timing group (stopped)
     - -1.8 (sign-off -1.4)
     - -9.6
     - +9.1 (sign-off +15.9)
     - 10
     - 0
     - 7,173
     - :doc:`top-r21`
   * - top-r20
     - acl_top
     - GDS, flat timing
     - +6.7
     - 0
     - +8.5
     - 10
     - 0
     - 7,173
     - :doc:`top-r21`
   * - top-r21
     - acl_top
     - GDS, whole sign-off run
     - +2.0 (sign-off -8.4)
     - 0
     - +7.8 (sign-off +5.5)
     - 23
     - 0
     - 7,559
     - :doc:`top-r21`
   * - top-r22
     - acl_top
     - final stage from top-r21's routing, grid check
     - +2.1
     - 0
     - +7.5
     - 23
     - 0
     - 7,559
     - :doc:`top-r21`
   * - slice-r4
     - acl_slice
     - GDS
     - -3.9
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - :doc:`top-r27`
   * - slice-r5
     - acl_slice
     - GDS, whole sign-off run (gatesim failed on the bench before its fix)
     - +0.6 (sign-off +3.0)
     - 0
     - +11.9 (sign-off +11.6)
     - 2 as noted then
     - 0
     - 4,294
     - :doc:`top-r27`
   * - top-r23
     - acl_top
     - GDS, sign-off timing
     - -0.2 (sign-off +1.2)
     - not kept
     - +1.0 (sign-off -1.8)
     - 7
     - 0
     - not kept
     - :doc:`top-r27`
   * - top-r25
     - acl_top
     - GDS, flat timing
     - +1.9 (flat +1.9)
     - 0
     - +5.2 (flat met)
     - 7
     - 0
     - not kept
     - :doc:`top-r27`
   * - top-r26
     - acl_top
     - GDS, sign-off timing, grid and IR
     - +1.8 (sign-off +1.178)
     - 0
     - +5.4 (sign-off +3.158)
     - 7
     - 0
     - 7,622
     - :doc:`top-r27`
   * - slice-r6
     - acl_slice
     - GDS from a clean clone, whole sign-off run (PASS)
     - +0.6 (sign-off +2.99)
     - 0
     - +11.9 (sign-off +11.6)
     - 0
     - 0
     - 4,294
     - :doc:`top-r27`
   * - top-r27
     - acl_top
     - GDS from a clean clone, sign-off timing, grid and IR, flat timing
     - +1.8 (flat +1.8, sign-off +1.178)
     - 0
     - +5.4 (flat +5.7, sign-off +3.158)
     - 7
     - 0
     - 7,622
     - :doc:`top-r27`
   * - release-1.0 slice
     - acl_slice
     - GDS from a clean clone of ``6b72337``, whole sign-off run (PASS)
     - +0.6 (sign-off +2.99)
     - 0
     - +11.9 (sign-off +11.6)
     - 0
     - 0
     - 4,294
     - :doc:`release-1.0`
   * - release-1.0 top
     - acl_top
     - GDS from a clean clone of ``6b72337``, whole sign-off run (PASS), own scripts
     - +1.8 (flat +1.8, sign-off +1.178)
     - 0
     - +5.4 (flat +5.7, sign-off +3.158)
     - 7
     - 0
     - 7,622
     - :doc:`release-1.0`
   * - top-r28
     - acl_top
     - GDS
     - not kept
     - not kept
     - not kept
     - 18
     - not kept
     - not kept
     - :doc:`top-r35`
   * - top-r29
     - acl_top
     - GDS
     - not kept
     - not kept
     - not kept
     - 7
     - not kept
     - not kept
     - :doc:`top-r35`
   * - top-r30
     - acl_top
     - global route
     - not kept
     - not kept
     - not kept
     - 26
     - not run
     - not kept
     - :doc:`top-r35`
   * - top-r31
     - acl_top
     - global route
     - not kept
     - not kept
     - not kept
     - 10
     - not run
     - not kept
     - :doc:`top-r35`
   * - top-r32
     - acl_top
     - GDS, flat timing (skew fails)
     - +1.4 (flat +1.4)
     - 0
     - +8.9 (flat +7.6)
     - 7
     - 0
     - 7,748
     - :doc:`top-r35`
   * - top-r33
     - acl_top
     - GDS, flat timing (every slice budget met)
     - +1.9 (flat +1.9)
     - 0
     - +5.2 (flat +5.7)
     - 7
     - 0
     - 7,630
     - :doc:`top-r35`
   * - top-r34
     - acl_top
     - GDS from nothing on main, flat timing, own scripts
     - +1.9 (flat +1.9)
     - 0
     - +5.2 (flat +5.7)
     - 7
     - 0
     - 7,630
     - :doc:`top-r35`
   * - top-r35
     - acl_top
     - GDS, flat timing, own scripts, sign-off timing
     - +1.9 (flat +1.9, sign-off +1.24)
     - 0
     - +5.2 (flat +5.7, sign-off +3.124)
     - 7
     - 0
     - 7,630
     - :doc:`top-r35`
   * - top-r36
     - acl_top
     - GDS, flat timing (every slice budget met)
     - +1.0 (flat +0.8)
     - 0
     - +4.0 (flat +2.6)
     - 24
     - 0
     - 7,386
     - :doc:`top-r37`
   * - top-r37
     - acl_top
     - GDS, flat timing, own scripts, sign-off function, logic, timing and layout
     - +1.0 (flat +0.8, sign-off +2.722)
     - 0
     - +4.0 (flat +2.6, sign-off +3.081)
     - 24
     - 0
     - 7,407
     - :doc:`top-r37`
   * - top-r38
     - acl_top
     - GDS (equal to top-r37), flat timing
     - +1.0 (flat +0.8)
     - 0
     - +4.0 (flat +2.6)
     - 24
     - 0
     - 7,407
     - :doc:`top-r37`
   * - release-1.1 slice
     - acl_slice
     - GDS from a clean clone of ``b67346a``, whole sign-off run (PASS)
     - +0.6 (sign-off +2.992)
     - 0
     - +11.9 (sign-off +11.626)
     - 0
     - 0
     - 4,294
     - :doc:`release-1.1`
   * - release-1.1 top
     - acl_top
     - GDS from a clean clone of ``b67346a``, whole sign-off run (PASS), own scripts
     - +1.0 (flat +0.8, sign-off +2.722)
     - 0
     - +4.0 (flat +2.6, sign-off +3.081)
     - 24
     - 0
     - 7,407
     - :doc:`release-1.1`
   * - eco-r1
     - acl_top_eco
     - ECO on release 1.1's routed top to GDS, whole sign-off run (FAIL on the record alone), ECO checks
     - -11.2 (sign-off +2.681)
     - -391.2
     - +4.4 (sign-off +3.081)
     - 0
     - 0
     - 7,409
     - :doc:`eco-r1`
   * - top-r39
     - acl_top
     - GDS, sign-off slack and electrical
     - -1.2 (sign-off -2.729)
     - -3.8
     - +7.9 (sign-off +5.145)
     - 12
     - 0
     - 7,646
     - :doc:`counter-r1`
   * - top-r40
     - acl_top
     - GDS (final ECO again), sign-off slack in func
     - +4.0 (sign-off -2.3)
     - 0
     - +4.5 (sign-off +5.1)
     - 12
     - 0
     - 7,646
     - :doc:`counter-r1`
   * - top-r41
     - acl_top
     - GDS (final ECO again), sign-off size, placement, routing and power with the record
     - +4.0
     - 0
     - +4.5
     - 12
     - 0
     - 7,646
     - :doc:`counter-r1`
   * - counter-r1
     - acl_top
     - testbench on the RTL before and after the side register change, sign-off function checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`counter-r1`
   * - release-1.2 slice
     - acl_slice
     - GDS from a clean clone of ``2746863``, whole sign-off run (PASS)
     - +0.6 (sign-off +2.992)
     - 0
     - +11.9 (sign-off +11.626)
     - 0
     - 0
     - 4,294
     - :doc:`release-1.2`
   * - release-1.2 top
     - acl_top
     - GDS from a clean clone of ``2746863``, whole sign-off run (PASS), own scripts
     - +4.0 (flat +5.1, sign-off +1.480)
     - 0
     - +4.5 (flat +4.0, sign-off +5.147)
     - 12
     - 0
     - 7,646
     - :doc:`release-1.2`
