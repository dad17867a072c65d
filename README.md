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

![Routed top level (acl_top), run top-r21](runs/acl_top_route.png)

The design is **not signed off**. The slice is: its whole sign-off run in both
modes gives SIGNOFF PASS at `acl_slice` (slice-r3). The top is not. The layout
of record is top-r21 over slice-r3 (run record *top-r19 to top-r21: second
closure round*). Two RTL changes came from sign-off reports: stage 1 takes the
key and metadata with no enable and no select, and each counter memory port has
its own clock gate. Each level's slice pins have a tap of their own, with the
spine registers held at the slices' register mean, the supply mesh is filled in
except over the clock trunk, and the final ECO delays the key input registers'
clocks. Both levels are routed to GDS with no router violations.

The whole sign-off run of top-r21 (commit ef52138) gives SIGNOFF FAIL at
`acl_top`: 24 checks pass, and slack, gatesim, grid, ir and levels fail. Setup
misses by 8.4 ps at SS on two paths from `key_valid` into the management unit;
the key input registers meet setup and hold, the port registers' clock skew is
met, and DRC and LVS pass. gatesim failed on a testbench case that held the
routed netlist in scan shift; the case was changed after the run, and the errors
run then passes on both netlists from every start, built with sign-off's own
commands (no sign-off gatesim run was made on it). grid failed on two
unconnected M8 pieces that the regional mesh cut at the top edge; the mesh now
drops such pieces, and the grid check passes on the final stage rebuilt from
top-r21's routed database (top-r22), which is what the flow on main builds. The
static IR drop on VDD is 2.45% against the top's 2.0% share, now worst at the
east slices' supply pins and no longer at the counter block (4.37% in top-r17),
and VSS could not be solved on the unconnected grid. levels failed because the
slice's whole run predates the top's RTL changes, and it was not made again.
Every miss stands in `signoff/pending`. The RTL is frozen: a later RTL change
needs a reason from a report, a review or a failing test.

## Targets

Figures come from the sign-off command where the row says so, otherwise from
the project's own scripts named in the row. Every figure that rests on the
SRAMs' typical-only timing views or their power estimates is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 709 ps | slice: setup +1.7 ps, hold +11.2 ps at FF (sign-off); top: setup -8.4 ps at SS on 2 paths from `key_valid` into the management unit, hold +5.5 ps at FF (sign-off whole run) | slice-r3, top-r21 |
| Throughput | 1 key per cycle | 1.000 lookups per cycle (sign-off bench) | slice-r3, top-r21 |
| Key in to result out | 17 cycles, fixed | 17 (sign-off bench) | slice-r3, top-r21 |
| Rules per slice | 1,024 | 99.07% placed by the loader over seeds 1 to 10 | model loader |
| Clock insertion | at most 650 ps | 459 to 620 ps at SS over every register of both levels (flat timing) | top-r21 |
| Clock skew | at most 120 ps | 102.5 ps at SS, 92.2 ps at FF over every register of both levels (flat timing); port registers within their 35.5 ps (sign-off clocks) | top-r21 |
| SLVT share | at most 32% of cells | slice 2.9%, top 16.9%, whole chip 5.8% (`make check-slvt`) | slice-r3, top-r21 |
| Outline | slice at most 35,000 um2, top at most 361,000 um2 | slice 34,908 um2, top 359,744 um2 (sign-off) | slice-r3, top-r21 |
| Slice utilization | 62% | 62.6% placed, 63.5% routed (`make check-slice-layout`) | slice-r3 |
| Channels between slices | at most 12 um | 11.57 um (`make check-slice-layout`) | top-r21 |
| Static IR drop per rail | 3% over both levels (slice 1.0%, top 2.0%) | slice 0.37% VDD, 0.34% VSS; top 2.45% VDD, worst at the east slices' supply pins (sign-off whole run, fed from the M9 bumps; estimates from the SRAMs' power figures); VSS not solved on the unconnected grid of that run | slice-r3, top-r21 |
| DRC and LVS | clean | slice: DRC and LVS pass (sign-off, 73 of 361 windows); top: DRC (736 of 3,680 windows) and LVS pass (sign-off whole run) | slice-r3, top-r21 |
| Coverage | 90% of lines and branches | 100% and 100% (sign-off) | top-r21 |
| Mutants | 85% of 30, 70% of 20 in control | top: 29 of 30, 20 of 20 (sign-off whole run; the survivor argued equivalent in the review); slice: 28 of 30, 18 of 20 (sign-off, whole run) | top-r21, slice-r3 |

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
| `make own-checks` | SLVT share, slice utilization and channels, the summed IR drop of both levels, global-route overflow around the counters, the scan port exception (`check-scan-ports`) and the supply bumps (`check-bumps`) |
| `make scan-sim` | scan shift through every chain of both routed netlists |
| `make xcheck-sim` | four-state reset simulation of the RTL and the routed top |
| `make equiv` | equivalence of both routed netlists to the RTL |

`make handoff` builds the hand-off views of both levels from the routed
databases into `build/handoff`, with a manifest of the commit and run that made
each file, and `make handoff-check` reads every view back. The integration
notes describe the views.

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
