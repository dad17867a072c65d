bench-r1 to mutants-r2: testbench and mutants
=============================================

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
keeps a counter memory's read enable high changes no output.

bench-r2 added three runs that drive every slice and group alike: ``sweep``
reads every displacement entry of every slice with random tables and then with
their complements (each slice's mask covers its own 40 key bits, so that any
bucket can be reached by solving the hashes over GF(2)), raises one parity error
per slice on its own status bit and cuts writes by core resets in every slice;
``ways`` hits every pair of ways in every group of every slice with either way
ahead; ``races`` runs counter commands against key hits in all four groups. The
twelve runs take 9.8 s of simulation. mutants-r2 then caught 28 of 30 over all
modules and 20 of 20 in control logic:

.. code-block:: text

   survivor 15: acl_slice_hash.sv:42, reset of slice 2's S2 write valid lost
   survivor 30: acl_counter_group.sv:305, a counter memory's read enable stuck on

Survivor 30 changes no output. Survivor 15 is not proved harmless: a core reset
clears the next stage on the following edge, and the specification lets a write
caught by a reset be done or dropped, so no port-level case has shown it.
Two further weaknesses: the clock-gate test-pin mutant of one slice was set
aside in two of three draws and survived in one, where the analysis timed out,
and the counter bypass mutant is caught only because mutant runs start the
counter memories at all ones.
