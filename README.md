# Dipolog-ACL

Dipolog-ACL is the ACL lookup and aggregation block of one 800 Gb/s switch
ingress pipeline, in ASAP7 at 1.41 GHz. Every cycle it takes a 320-bit key,
looks it up in eight hardened tuple slices of twelve 256x128 SRAMs each, keeps
the best rule of each of four groups by priority, merges the group winners into
one 64-bit action for the admission stage 17 cycles later, and counts packets
and bytes per rule in sixteen 128x64 counter SRAMs. A 32-bit AHB-Lite port on a
500 MHz fabric clock programs masks, displacement tables and entries and reads
and clears the counters. The slices sit in two mirrored columns of four around
a spine that holds the top level's logic and counters.

![Routed top level (acl_top), release 1.1 run (commit b67346a)](runs/acl_top_route.png)

Both levels are signed off by the sign-off command: release 1.1 (run commit
`b67346a`, run record *Release 1.1*) rebuilt both levels from a clean clone
and ran the command whole on each, and it gives SIGNOFF PASS at `acl_slice`
and at `acl_top`, with the lock check comparing the locked limits. The design
as a whole is **not signed off**, because one of the project's own checks fails
in that run. It is the open design review check DR-10, in two rows of
`signoff/pending`:

- 15 gcell edges within 20 um of the counter block overflow by one track each
  in the top's global route (`counter_overflow`; 5 at best, in top-r27 to
  top-r35 and release 1.0, after three floorplan attempts);
- the top's global route ends with 24 tracks of overflow on 24 gcell edges, all
  within 20 um of the counter macros, where M6 is the only horizontal layer
  (`top_final_overflow`; 7 at best, in top-r23 to top-r35 and release 1.0).

The routed layout is clean there. The router ends with 0 violations, and hold
is met at every counter memory input (flat check, worst 56.7 ps at FF over
1,280 timed inputs). Every other target below is met in the release run,
among them every slice port budget of the flat check in both modes at SS,
typical and FF.

## Targets

Figures come from the release 1.1 run, commit `b67346a`, whose flow figures
equal top-r37 over slice-r6, unless a row names another run. A row names the
sign-off command or the project's own script that measured it. Every figure
that rests on the SRAMs' typical-only timing views or their power estimates is
an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 709 ps | slice: setup +2.992 ps at SS, hold +11.626 ps at FF; top: setup +2.722 ps at SS, hold +3.081 ps at FF; flat: setup +0.8 ps at SS, hold +2.6 ps at FF | sign-off; `make flat-timing flat-check` |
| Throughput | 1 key per cycle | 1.000 lookups per cycle | sign-off bench |
| Key in to result out | 17 cycles, fixed | 17 | sign-off bench |
| Rules per slice | 1,024 | 99.07% placed by the loader over seeds 1 to 10 | model loader tests |
| Clock insertion | at most 650 ps | 449.5 to 607.9 ps at SS, 354.8 to 483.1 ps at FF over every register of both levels | `make flat-timing flat-check` |
| Clock skew | at most 120 ps | registers: 95.6 ps at SS, 83.0 ps at FF over every register of both levels; all sinks with the memories' clock pins: 201.6 ps at SS, 145.0 ps at FF; port registers 19.3 ps | `make flat-timing flat-check`; sign-off clocks |
| SLVT share | at most 32% of cells | slice 2.18%, top 18.89%, whole chip 5.67% | `make check-slvt` |
| Outline | slice at most 35,000 um2, top at most 361,000 um2 | slice 34,908 um2, top 359,744 um2 | sign-off size |
| Slice utilization | 62% | 62.6% placed, 63.5% routed | `make check-slice-layout` |
| Channels between slices | at most 12 um | 11.568 um | `make check-slice-layout` |
| Static IR drop per rail | 3% over both levels (slice 1.0%, top 2.0%) | slice 0.365% VDD, 0.324% VSS; top 1.16% VDD, 1.64% VSS (fed from the M9 bumps); sum 1.53% VDD, 1.96% VSS; estimates from the SRAMs' power figures | sign-off ir; `make check-ir-sum` |
| DRC and LVS | clean | slice: DRC on 73 of 361 windows, LVS; top: DRC on 736 of 3,680 windows, LVS; all pass | sign-off |
| Coverage | 90% of lines and branches | slice and top: 100% of lines, 100% of branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | slice: 29 of 30, 19 of 20; top: 28 of 30, 20 of 20 (survivors argued in the design review) | sign-off mutants |
| Power | none | slice 92.58 mW, top 795.7 mW with each slice at its own figure; estimates | sign-off power |

The skew limit counts registers, as the clock plan budgets it. The counter
memories are clocked on purpose through their own gates, hung on level 3's tap
ahead of the registers, so that their inputs have hold time and their read data
more of the cycle; the slices' entry memories likewise arrive ahead of the
slice registers. Their pins are held apart from the skew figure, and their
setup and hold are timed at every pin instead (the flat check's worst hold at a
counter memory input is 56.7 ps at FF).

## Releases

| Release | Run commit | Record commit | Run record | Verdicts |
|---|---|---|---|---|
| 1.1 | `b67346a` | `b7a2e5f` | *Release 1.1* | SIGNOFF PASS at both levels; `check-counter-congestion` fails (DR-10, listed) |
| 1.0 | `6b72337` | `d8fbead` | *Release 1.0* | SIGNOFF PASS at both levels; the counter check and slice 6's key hold budget in the flat check fail (listed) |

A release is one run of `make -k signoff SIGNOFF_JOBS=14` on a clean clone,
followed by `make handoff` and `make handoff-check` in the same clone, which
build and read back nine views a level. The release 1.1 run took 2 h 4 min and
its hand-off 2 min. The tags `v1.0` and `v1.1` name the commits that add the
records, whose design files are those of the run commits. A clone of main
carries no tags, so the table names both commits.

Release 1.1 adds to release 1.0 a core head register in front of each slice's
scan chain, the slice input and output hold budgets in the top's route repair,
the flat check at every corner with the scan pins, and the write report
testbench. `git diff b67346a b7a2e5f -- rtl constraints flow tools tb
signoff/*.toml` is empty, as it is for `6b72337` and `d8fbead`.

## ECO: group 3 first in the action merge

The first change after hand-off makes group 3, which holds the deny and
redirect rules, lead the merged action: the merge order becomes 3, 0, 1, 2
(interface specification, section *Action merge of the group 3 ECO*). It is
made as an ECO of release 1.1, whose sources, scripts and databases stay as
they are. `eco/` holds the change as patches, `make eco-source` applies them to
a copy in `build/acl_top_eco/src`, and `make top-eco` patches release 1.1's
routed top: it synthesizes the patched sources, brings the 64 changed merge
registers' input cones into the database, removes the dead logic, and places,
repairs, routes, fills and extracts with every released cell in place. The
ECO's top has its own sign-off configuration, `signoff/acl_top_eco.toml`, with
the top's limits, a frozen table whose start is release 1.1's routed top, and
its own targets. `make signoff` builds and signs off release 1.1 and then the
ECO, and `make handoff` writes the ECO's views as `build/handoff/acl_top_eco/`.

The run record *ECO eco-r1* gives the first run: 279 cells added, 245 removed,
0 released cells moved, 1,294 nets rerouted, 0 router violations, the merge
registers at +22.5 ps at SS. Its whole sign-off run passed every check but the
record (30 passed, with the frozen table and the ECO's goals), which failed
only because `runs/signoff.csv` had no rows for the ECO's top yet; they now
hold that run's figures. Release 1.1's testbench fails on the ECO's netlist on the merge order alone,
and the patched testbench passes on it; the ECO's netlist is proved equal to
the patched RTL. The flat check of the ECO's top fails one item, listed as
`eco_flat_res_setup`: its session takes another register at the mean clock
arrival as the port reference, and `res_action[52]` then misses setup by 11.1
ps, though its data arrival is release 1.1's. Release 1.2, the clean-clone run
with the ECO, has not been made yet.

## Using the repository

DEVELOPERS.md describes how you build, change and release the design.

You need the machine's tools on `PATH`: the sign-off command `signoff`, which is
the project's sign-off and is required; the synthesis, place-and-route,
simulation and equivalence tools that the tool notes in `tools/` name; OpenROAD,
Verilator and the OpenROAD flow scripts in `$FLOW_HOME` with the ASAP7
platform.

The test command, which CI runs, is:

    make ci

It runs the reference model's tests; the sign-off command's lock, design,
testbench, coverage and mutant checks; the layout flow of both levels at full
size through detailed routing and GDS, with a gate on each level's final slack,
overflow and router violations; equivalence proofs of both routed netlists
against the RTL; the scan shift simulation through every chain and the
four-state reset simulation of the routed netlists; the white-box write report
simulation of the RTL; the early sign-off of each
level's placed layout; the floorplan checks; and the ECO: its patched model's
tests, the sign-off design and testbench checks on the patched sources, its
layout on release 1.1's routed top, both testbenches and the proof on its
netlist, and its scan shift and reset simulations. Each of the project's own
checks is also seen to fail on a bad input.

The steps run side by side in lanes, each of which takes its steps in order
and keeps to its own thread count, so that CI never uses more than 14 threads.
The layout always runs at 8 threads, as in the recorded runs, so that CI repeats
them exactly.

| Lane | Threads | Steps |
|---|---|---|
| Function | 4 | `ci-function`, `ci-eco-function` |
| Layout | 8 | `ci-slice`, `ci-top-place`, `ci-top-route` |
| Equivalence, after the layout | 4 | `ci-top-equiv`, `ci-slice-equiv`, `ci-eco-route`, `ci-eco-equiv` |
| Simulation, after the layout | 4 | `ci-rtl-sim`, `ci-top-sim`, `ci-slice-sim`, `ci-eco-sim` |
| Early | 2 | `ci-model`, `ci-cases`, `ci-slice-gate`, `ci-slice-checks`, `ci-top-checks`, `ci-top-gate` |

The function checks are the longest lane, at about 22 minutes, and the layout
lane with its netlist checks takes 15 to 20. Each step writes its output to
`build/ci/STEP.log` and its time to `build/ci/times.txt`. A step that fails
prints the end of its log and fails `make ci`. With `make -k ci` the steps that
do not depend on the failed one still run. You can also run a single step, for
example `make ci-function`. A step first runs the steps it depends on, and the
layout steps rebuild only the stages whose inputs changed.

`make -k signoff` rebuilds both levels to GDS, runs the sign-off command whole
on the slice and then on the top, and then the project's own scripts for the
targets that the command does not measure. It then builds the ECO's top, runs
the command whole on it and runs the ECO's checks (`make eco-checks
eco-frozen`):

| Target | Check |
|---|---|
| `make flat-timing flat-check` | flat timing of both levels in both modes at SS, typical and FF: insertion (limit at SS), skew, slice port budgets per instance with the scan pins (setup at SS, hold at every corner), hold at every counter SRAM input |
| `make own-checks` | SLVT share, slice utilization and channels, the summed IR drop of both levels, global-route overflow around the counters, the scan port exception (`check-scan-ports`) and the supply bumps (`check-bumps`) |
| `make scan-sim` | scan shift through every chain of both routed netlists |
| `make xcheck-sim` | four-state reset simulation of the RTL and the routed top |
| `make write-report-sim` | white-box RTL simulation at 8, 6 and 4 slices: each write loads every register, memory and report at the edges that the interface specification tabulates, and each slice's S1 clock gate pulses only when enabled |
| `make equiv` | equivalence of both routed netlists to the RTL |
| `make eco-checks eco-frozen` | the ECO's netlist: release 1.1's testbench must fail on the merge order alone and the patched one pass, proof against the patched RTL, scan shift with release 1.1's chains, reset simulation, flat timing with release 1.1's slices, and the frozen table against the cells the ECO removed |

`make handoff` builds the hand-off views of both levels and of the ECO's top
from the routed databases into `build/handoff`, with a manifest of the commit
and run that made each file, and `make handoff-check` reads every view back.
The integration notes describe the views.

Other targets: `make slice`, `make slice-STAGE` and `make top-STAGE` (stages
synth, floorplan, place, cts, grt, route, final, gds, abstract, picture).
Build results go to `build/`, which can be a link to a cache folder; each stage
reruns only when the content of its inputs changes.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, the simulation models of the two SRAMs, gate-level testbenches |
| `model/` | Python reference model and loader, with tests |
| `doc/` | specification (plan and interface), review table, integration notes |
| `constraints/` | constraint sets of the slice and the top |
| `flow/` | layout settings and scripts by level, flat timing |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, locked limits and open items |
| `scripts/` | the project's own checks |
| `tests/cases/` | inputs the project writes for its tests and the checks' bad cases |
| `runs/` | table of runs and their records |
