bench-r1 and mutants-r1: testbench and mutants
==============================================

The nine runs of the top-level testbench pass on the RTL in the sign-off
command's bench check (67 s with the build). The workload run gives the locked
figures:

.. code-block:: text

   PASS  bench        13 of 13 items passed, 67 s
   figures: bench_lookups_per_cycle=1 bench_latency_cycles=17

The mutant check (``signoff run signoff/acl_top.toml --only mutants``, 12.5
minutes on six cores) caught 22 of 30 mutants over all modules, against 26
needed, and 15 of 20 in control logic, against 14 needed:

.. code-block:: text

   FAIL  mutants  fail all: 73.333 % (at least 85), 22 of 30 caught (2 set aside)
   survivors: displacement entry and word write (slices 3, 4, 7), way priority
   (slices 5, 6), way compare (slice 6), parity status bit (slice 2), reset of an
   S2 write (slice 2), counter bypass and side register (groups 1, 2)

Each survivor sits in a single slice or counter group, which points at directed
cases that do not reach every slice and group alike. A survivor that only
keeps a counter memory's read enable high changes no output. The item stays in
``signoff/pending`` until the bench drives every slice and group alike.
