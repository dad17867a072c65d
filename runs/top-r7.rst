top-r6 to top-r12: closing the top
===================================

top-r6 rebuilt the top from a clean state with ``make top-gds`` and repeated
top-r5 to the last figure: -20.4 ps of setup at SS on the key input register
``u_input.stage_data``, +0.6 ps of hold at FF, 23 tracks of global-route
overflow beside the counter block, and at global route -65.1 ps on the counter
add path of group 3.

Key input registers
-------------------

The key pins sit on the bottom edge under the spine, but the placer had pulled
the 369 key input registers 172 to 187 um up towards the level-0 broadcast
registers. Each port then reached its register through a ``BUFx2`` driving
16 fF (95 ps at SS, 130 ps of slew) and a hold buffer, while the register's gated
branch came about 20 ps before the mean clock arrival that the port budget
counts from:

.. code-block:: text

   key_data[79] (in)                          862.7
   rebuffer882/Y  (BUFx2_ASAP7_75t_R)  95.5   979.6
   hold19339/Y    (BUFx2_ASAP7_75t_R)  57.0  1060.3
   _49328_/Y      (AO32x1_ASAP7_75t_L) 28.2  1088.6   u_input.stage_data[79] D

top-r7 fences the ``u_input`` cells into a 12 um strip at the foot of the spine
and the ``u_output`` cells into one at its head (``flow/top/port_registers.tcl``,
inclusive regions, so other cells may still use the strips). After placement
the registers stood 7.7 to 11.7 um above their pins, with their input muxes
beside them.

Counter add path
----------------

The counter add path starts at the registered bypass and macro selects, each of
which drove all 64 bits of the base word. At global route of top-r7:

.. code-block:: text

   g_group[2].u_counter.k_read_source[3] CLK    574.3
   .../QN          (SDFHx3_ASAP7_75t_L)  118.3   692.6
   _39109_/Y       (INVx4, fanout 13)     61.6   754.2
   rebuffer21194/Y (BUFx2, fanout 12)     84.3   838.5
   ... mux, 40-bit add ...                      1262.3   k_write_data[34] D
   slack                                         -64.2

Two fixes followed. top-r7 swaps the RVT scan flip-flops at both ends of every
path within 60 ps of failing after placement, and of every failing path after
the clock tree, for their LVT twins (``flow/top/flop_flavour.tcl``; 364 flops at
placement). That alone left -64 ps at global route, so top-r8 took an RTL change:
four copies of each select, one for each 16-bit part of the word. Placement
slack rose from +26.6 to +59.9 ps and global-route slack from -64.2 to -0.7 ps.

Other changes
-------------

* Every switching input port gets a buffer, and its net is kept from repair
  (``flow/top/port_buffers.tcl``). Repair had put an AND gate straight on
  ``hresetn`` in top-r4.
* Each chain end is ANDed with ``scan_mode`` on its way to ``scan_out``, which
  the RTL ties low, so that the port is known after reset. The reset simulation
  of the routed top had found seven ``scan_out`` bits unknown for up to 1,663
  cycles. No chain ends on the reset synchronizer's first stage any more.
* The trunk's layer range and the repair after routing use commands of the
  router alone, so their hooks moved to the tool layer.
* top-r8 repairs hold to 20 ps after the tree and 15 ps after routing (5 and
  5 before), after the flat run read the key input registers 8.6 ps short at
  FF.
* top-r8 sits on slice-r3, the slice rebuilt with the revised constraint set.

Two further trials were taken back. top-r9 took out the leaf buffers that the
tree builder had put in front of the slice clock pins of levels 2 and 3 and not
of levels 0 and 1, which spread the four levels' pins over 27 ps in top-r8, and
gave the global router the full tracks of the counter block's pin channels (a
0.05 adjustment on M2 to M5 within 10 um of the block, against 0.25). The
overflow near the counters rose from 9 to 21 edges, all at gcells that the
macros' pin edges nearly fill, so the second change was dropped. top-r10 kept
the first alone: the pins then spread over 11.3 ps, but the level-2 and level-3
spine registers, balanced against the later pins, came 17.6 and 26.8 ps after
their slices' mean. That moved the top's mean clock arrival, and with it the
key input registers' window: the routed top missed setup by 10.1 ps and hold by
6.5 ps on ``u_input.stage_data``.

top-r11 went the other way on the key input registers: their two clock gates
were hung on the level-0 tap through two buffers, so that they clock about
60 ps early and the port paths need less hold delay. The flow report then met
(setup +1.5 ps, hold +4.5 ps), but flat timing still missed setup by 3.9 ps on
the same registers, and the early registers took the skew over both levels to
127.4 ps at SS against the 120 ps limit. The change was taken back.

Sign-off of top-r8 read the key input paths 6 ps slower at SS and 3 ps faster
at FF than the flow's repair after routing did (setup -5.7 ps, hold +2.5 ps on
the same registers). top-r12 gave that repair an 8 ps setup margin and no hold
margin. It could not gain setup on the key input paths (its second round changed
nothing) and ended at -3.0 ps of setup and +0.2 ps of hold in its own view, so
it was taken back too. top-r8 stays the layout of record. Its key input window,
a few ps too narrow for the hold delay these paths need at FF against the setup
they need at SS, and its pin spread stay open after these three attempts.

Figures
-------

Flow reports at SS for setup and FF for hold, after the repair that follows
detailed routing. Pin spread is the spread of the four levels' mean slice clock
pin arrival at SS.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement WNS
     - Global route WNS, TNS
     - Overflow
     - Routed WNS, TNS
     - Hold
     - Pin spread
     - Cells, area (um2)
   * - top-r6
     - +32.7
     - -65.1, -896
     - 23
     - -20.4, -1,285
     - +0.6
     - 11.0
     - 49,544, 7,024
   * - top-r7
     - +26.6
     - -64.2, -2,570
     - 9
     - -4.1, -33
     - +1.9
     - 11.9
     - 50,669, 7,085
   * - top-r8
     - +59.9
     - -0.7, -1.1
     - 11
     - +0.4, 0
     - -0.6
     - 27.2
     - 54,474, 7,501
   * - top-r10
     - +59.9
     - -9.4, -133
     - 13
     - -10.1, -396
     - -6.5
     - 11.3
     - 55,235, 7,578
   * - top-r11
     - +59.9
     - -9.7, -11.4
     - 8
     - +1.5, 0
     - +4.5
     - 26.5
     - 54,688, 7,591
   * - top-r12
     - +59.9
     - -0.7, -1.1
     - 11
     - -3.0, -7.6
     - +0.2
     - 27.2
     - 53,752, 7,468

Flat timing of both levels (``make flat-timing flat-check``) on top-r8 over
slice-r3: setup -4.8 ps at SS on ``u_input.stage_meta[2]``, hold met at FF,
insertion 445 to 605 ps at SS, register skew 119.6 ps at SS against 120, hold at
every counter macro input +36.8 ps at FF. The slice port groups are in the run
record *Slice constraint revision*.

Sign-off
--------

A whole sign-off run of top-r7 was stopped after its function and logic checks,
so that top-r8 could take its place: size, design, equivalence, bench, rtl,
coverage (100% of lines and branches), placement, gate-level simulation (24 of
24) and mutants (28 of 30, 20 of 20) passed; structure failed on three unread
AHB inputs and crossings on the missing crossing list. Both are listed in the
top's configuration since, and pass on top-r8 (``--only crossings,structure``).
