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

![Routed top level (acl_top), run top-r8](runs/acl_top_route.png)

The design is **not signed off**. Both levels are routed to GDS with no router
violations, and each level has had a whole run of the sign-off command in both
modes (`func` and `shift`): the slice passed 25 checks, the top 24. The top misses setup by 6.2 ps at SS on its key
input registers and one scan input, and its static IR drop is far over its
share around the counter block. Every miss stands in `signoff/pending` and in
the run record *Whole sign-off of slice-r3 and top-r8*. The RTL is frozen: a
later RTL change needs a reason from a report, a review or a failing test.

## Targets

Figures come from the sign-off command where the row says so, otherwise from
the project's own scripts named in the row. Every figure that rests on the
SRAMs' typical-only timing views or their power estimates is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 709 ps | slice: setup +1.7 ps, hold +11.2 ps at FF (sign-off); top: setup -6.2 ps at SS on the key input registers and one scan input, hold met at FF (sign-off) | slice-r3, top-r8 |
| Throughput | 1 key per cycle | 1.000 lookups per cycle (sign-off bench) | slice-r3, top-r8 |
| Key in to result out | 17 cycles, fixed | 17 (sign-off bench) | slice-r3, top-r8 |
| Rules per slice | 1,024 | 99.07% placed by the loader over seeds 1 to 10 | model loader |
| Clock insertion | at most 650 ps | 445 to 605 ps at SS over every register of both levels (flat timing) | top-r8 |
| Clock skew | at most 120 ps | 119.6 ps at SS, 96.7 ps at FF over every register of both levels (flat timing) | top-r8 |
| SLVT share | at most 32% of cells | slice 2.9%, top 7.5%, whole chip 3.8% (`make check-slvt`) | slice-r3, top-r8 |
| Slice utilization | 62% | 62.6% placed, 63.5% routed (`make check-slice-layout`) | slice-r3 |
| Channels between slices | at most 12 um | 11.57 um (`make check-slice-layout`) | top-r8 |
| Static IR drop per rail | 3% over both levels (slice 1.0%, top 2.0%) | slice 0.37% VDD, 0.34% VSS; top 74.2% VDD, 76.8% VSS, worst at the counter block's clock buffers, fed at the top's M8 pins (sign-off, estimates from the SRAMs' power figures) | slice-r3, top-r8 |
| DRC and LVS | clean | slice and top pass (sign-off; DRC judged on a sample of windows, 73 of 361 in the slice and 736 of 3,680 in the top) | slice-r3, top-r8 |
| Coverage | 90% of lines and branches | 100% and 100% (sign-off) | top-r8 |
| Mutants | 85% of 30, 70% of 20 in control | top: 28 of 30, 20 of 20 (sign-off, whole run); slice: 28 of 30, 18 of 20 (sign-off, mutants alone, after the testbench was extended; 20 of 30 in its whole run) | top-r8, slice-r3 |

## Using the repository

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
four-state reset simulation of the routed netlists; the early sign-off of each
level's placed layout; and the floorplan checks. Each of the project's own
checks is also seen to fail on a bad input.

The steps run side by side in lanes, each of which takes its steps in order
and keeps to its own thread count, so that CI never uses more than 14 threads.
The layout always runs at 8 threads, as in the recorded runs, so that CI repeats
them exactly.

| Lane | Threads | Steps |
|---|---|---|
| Function | 4 | `ci-function` |
| Layout | 8 | `ci-slice`, `ci-top-place`, `ci-top-route` |
| Equivalence, after the layout | 4 | `ci-top-equiv`, `ci-slice-equiv` |
| Simulation, after the layout | 4 | `ci-rtl-sim`, `ci-top-sim`, `ci-slice-sim` |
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
targets that the command does not measure:

| Target | Check |
|---|---|
| `make flat-timing flat-check` | flat timing of both levels in both modes at SS and FF: insertion, skew, slice port budgets per instance, hold at every counter SRAM input |
| `make own-checks` | SLVT share, slice utilization and channels, the summed IR drop of both levels, global-route overflow around the counters |
| `make scan-sim` | scan shift through every chain of both routed netlists |
| `make xcheck-sim` | four-state reset simulation of the RTL and the routed top |
| `make equiv` | equivalence of both routed netlists to the RTL |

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
