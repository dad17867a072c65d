counter-r1 and top-r39 to top-r41: the counter groups' held increment
====================================================================

A counter command on a memory whose other counters every key names waits four
cycles, then takes the memory and sets that cycle's key increment aside in the
group's side register. The side register took a further command only while it
was empty or held the command's own counter. It emptied when a key or a command
named its counter or a cycle left its memory free, and after four waiting
cycles it traded its increment for the current key's. Under round robin over
more than a few counters the held counter therefore changed every four or five
cycles, no key named it while it was held, and the next command on that memory
waited for as long as the keys came: busy still read 1 after 2 us under round
robin over 126 and over 8 counters. Without the trade the wait ends within one
round, but a core reset then dropped the held increment, however old, which the
Resets section of the interface specification does not allow.

The fix keeps the increment in the side register, with no trade, until a key on
its counter takes it into lane K, a command on its counter includes it, or a
cycle leaves its memory free. A blocked command then runs at the latest in the
cycle after the first key that names the held counter, once it has waited four
cycles. For the reset, the group keeps its side register as it stood two edges
back, since the lanes drop every update decided in the two cycles before the
reset's first cycle, and the reset's first cycle writes that increment through
lane O. The reset now drops only the increment of the key whose result is
registered at edge n+1. The sources also carry group 3 first in the action
merge, which eco-r1 had made as an ECO of release 1.1, so the top was laid out
again at full size.

Testbench (counter-r1)
----------------------

The counters run (seed 6) goes on, after its counter tests, into held_round for
each of the four groups and into held_reset, each after a fresh power-up. The
tables give the Poppy runs of held_round (seed 13) and held_reset (seed 14) on
their own, on the mended counter group and on the one before it. Every count of
the memory is compared exactly with the model after each pattern and each
reset trial.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Test
     - Counter group before the fix
     - Mended counter group
   * - held_round
     - FAIL, 6 mismatches: the second and fourth commands never finish under
       round robin over 126 and over 8 counters
     - PASS, 2.1 s
   * - held_reset
     - FAIL, 28 mismatches: the held increment is lost for every reset at or
       after the key that sets it aside (counter 1.264 reads 0, expected
       0x100000005aa)
     - PASS, 2.7 s, in 41 reset trials (2 and 11 edges, 12 ages of the held
       increment from -4 to +40 cycles)
   * - counters, with both parts
     - FAIL: ``READ_COUNTER of counter 3.127 still busy 570 clk cycles after
       its CMD write``
     - PASS

Command times of held_round at seed 13, in ``clk`` cycles from the ``CMD``
write to busy reading 0. A command with no keys takes 28 to 29. The bound is
the slowest idle command plus max(5, N + 1) cycles plus 10 cycles for the
``STATUS`` polls and the crossing.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12

   * - Traffic
     - Command 1
     - Command 2
     - Command 3
     - Command 4
     - Bound
   * - Round robin over 126
     - 34
     - 107
     - 113
     - 107
     - 166
   * - Round robin over 8
     - 34
     - 34
     - 28
     - 28
     - 48
   * - One hot counter
     - 33
     - 34
     - 34
     - 28
     - 44
   * - Random over 128
     - 34
     - 175
     - 28
     - 51
     - none stated

The first sign-off function run on the mended design (``signoff run
signoff/acl_top.toml --only lock,design,bench,coverage,mutants``, at commit
``804121a``) passed every item, but its mutant run left
``g_group[1].u_counter.cmd_side_same`` stuck at 1 alive, since held_round drew
one group at random. The counters run now takes every group, and a copy of the
counter group with that net stuck at 1 fails it with 41 mismatches.

What the tests do not show: the wait at the group is measured from the port,
to about 6 cycles, because the ``STATUS`` polls are two ``hclk`` cycles apart.
A new command is written only after ``CNT_LO`` and ``CNT_HI`` are read, so under
round robin over 8 counters no command arrives while the previous command's
increment is still held. The random pattern has no stated bound.

Layout (top-r39 to top-r41)
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 38 25 25

   * - Run
     - Change
     - Flow, SS setup and FF hold (ps)
     - Sign-off or sign-off parasitics
   * - top-r39
     - first full-size layout of both changes, over the slice rebuilt from unchanged sources
     - -1.2, +7.9
     - ``--only slack,electrical``: setup -2.729 ps (22 endpoints), hold
       +5.145 ps
   * - top-r40
     - final ECO: port clock hold margin 6 to 4 ps, setup target 1 to 4 ps
     - +4.0, +4.5
     - ``--only slack,electrical`` (func mode read): setup -2.3 ps at
       ``g_reduce[3].g_present.u_reduce.result[181]``, hold +5.1 ps
   * - top-r41
     - setup target 8 ps
     - +4.0, +4.5
     - the router's timing on top-r40's SS parasitics (same wires): worst
       +1.24 ps, at the same reduction register

In top-r39, 21 of the 22 failing endpoints were key and meta input registers
on two leaf clock buffers of tap 0, ``clkbuf_leaf_23`` and ``clkbuf_leaf_18``,
whose step to a slower flavour the 6 ps hold margin had refused (4.2 and 5.1
ps of hold after the step). Sign-off read hold at those registers within 0.7
ps of the flow's figure, so the step now needs 4 ps, as the endpoint trades do.
The last endpoint, from level 2's reduction register ``result[204]`` to level
3's ``result[181]``, read +4.6 ps on the flow's extraction and -2.5 ps on
sign-off's, so the trades now aim at 8 ps. They traded 93 endpoints.

.. code-block:: text

   eco: 93 endpoints below 8 ps of setup at SS
   eco: 0 endpoints below 4 ps of hold at FF
   eco: 93 cells swapped to another flavour, listed in build/acl_top/reports/eco_swaps.txt
   eco: setup slow worst 4.0 ps at u_input.stage_key[96]$_DFF_P_/D, 0 endpoints below 0 ps
   eco: hold fast worst 4.5 ps at g_slice[0].scan_head$_SDFF_PP0_/SI, 0 endpoints below 0 ps

The counter add and bypass path, from the memory read data through the memory
and bypass selects and the 40-bit adder into the write-data register, reads
+38.4 ps at SS in top-r39 (``make counter-paths`` on that run's sign-off
parasitics), at ``g_group[1].u_counter.k_write_data[39]``. The figure of the
release run is in the run record *Release 1.2*.

``signoff run signoff/acl_top.toml --only size,placement,routing,power
--record`` on top-r41 passed its four checks and renewed the figures that the
new layout moves past the record check's 2% (cell area 7,645.68 um2, 30,277
synthesized cells, 1.07342e6 um of wire). Its power, 55.061 mW, counts the
top's own cells alone, since a partial run has no slice report, so the
whole-run figure of release 1.1 (795.674 mW, whose top cells read 55.03 mW)
was kept in ``runs/signoff.csv``. The global route of top-r39 ends with 12
tracks of overflow, and the counter congestion check counts 11 edges within
20 um of the counter block (15 in release 1.1).
