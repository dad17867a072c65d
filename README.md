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

![Routed top level (acl_top), run top-r27](runs/acl_top_route.png)

The design is **not signed off**. The slice is: its whole sign-off run gives
SIGNOFF PASS at `acl_slice` on the current RTL (slice-r6, commit 5845f7a). The
top has not had a whole sign-off run on its current layout (top-r27, a
clean-clone rebuild of commit 5845f7a, run record *top-r23 to top-r27: third
closure round*); its timing, grid and IR groups pass there in `--only` runs,
and its last whole run (top-r21) failed. Open items, each in `signoff/pending`:
slice 6's key inputs use -7.9 ps of their 0 ps hold budget at FF in the flat
check (flat hold slack is met), the top's global route ends with 7 tracks of
overflow on M6 (the router clears it), and 5 gcell edges near the counter block
overflow by one track. The RTL is frozen: a later RTL change needs a reason
from a report, a review or a failing test.

## Targets

Figures come from the sign-off command where the row says so, otherwise from
the project's own scripts named in the row. Every figure that rests on the
SRAMs' typical-only timing views or their power estimates is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 709 ps | slice: setup +2.99 ps at SS, hold +11.6 ps at FF (sign-off whole run); top: setup +1.178 ps at SS, hold +3.158 ps at FF (sign-off `--only timing`) | slice-r6, top-r27 |
| Throughput | 1 key per cycle | 1.000 lookups per cycle (sign-off bench) | slice-r6 |
| Key in to result out | 17 cycles, fixed | 17 (sign-off bench) | slice-r6 |
| Rules per slice | 1,024 | 99.07% placed by the loader over seeds 1 to 10 | model loader |
| Clock insertion | at most 650 ps | 459 to 620 ps at SS over every register of both levels (flat timing of top-r21; the flat check of top-r27 passes insertion and skew) | top-r21 |
| Clock skew | at most 120 ps | 102.5 ps at SS, 92.2 ps at FF over every register of both levels (flat timing); port registers within their 35.5 ps (sign-off clocks) | top-r21 |
| SLVT share | at most 32% of cells | slice 2.18%, top 17.68%, whole chip 5.52% (`make check-slvt`) | slice-r6, top-r27 |
| Outline | slice at most 35,000 um2, top at most 361,000 um2 | slice 34,908 um2 (sign-off), top 359,744 um2 | slice-r6, top-r27 |
| Slice utilization | 62% | 62.6% placed, 63.5% routed (`make check-slice-layout`) | slice-r6 |
| Channels between slices | at most 12 um | 11.568 um (`make check-slice-layout`) | top-r27 |
| Static IR drop per rail | 3% over both levels (slice 1.0%, top 2.0%) | slice 0.365% VDD, 0.324% VSS (sign-off whole run); top 1.18% VDD, 1.64% VSS (sign-off `--only grid,ir`, fed from the M9 bumps); sum 1.55% VDD, 1.96% VSS (`make check-ir-sum`); estimates from the SRAMs' power figures | slice-r6, top-r27 |
| DRC and LVS | clean | slice: DRC (73 of 361 windows) and LVS pass (sign-off whole run); top: DRC (736 of 3,680 windows) and LVS passed on top-r21, not run on top-r27 | slice-r6, top-r21 |
| Coverage | 90% of lines and branches | 100% and 100% (sign-off, slice-r6 run with the top testbench; top-r21) | slice-r6, top-r21 |
| Mutants | 85% of 30, 70% of 20 in control | slice: 29 of 30, 19 of 20 (sign-off whole run; survivors argued equivalent in the design review); top: 29 of 30, 20 of 20 (top-r21 whole run, earlier testbench) | slice-r6, top-r21 |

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
