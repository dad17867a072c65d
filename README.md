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

![Routed top level (acl_top), run top-r27, the same layout as release 1.0](runs/acl_top_route.png)

The design is **not signed off**. Release 1.0 (commit `6b72337`, run record
*Release 1.0*) rebuilt both levels from a clean clone and ran the sign-off
command whole on each: it gives SIGNOFF PASS at `acl_slice` and at `acl_top`.
Two of the project's own scripts fail in that run:

- slice 6's key inputs use -7.9 ps of their 0 ps hold budget at FF in the flat
  check, in both modes (`in_key[70]`), while flat hold slack through them is
  met;
- 5 gcell edges within 20 um of the counter block overflow by one track each
  in the top's global route (`counter_overflow` in `signoff/pending`), and the
  top's global route ends with 7 tracks of overflow on M6 over the counter
  macros, which the router clears with no violation (`top_final_overflow`).

Every other target below is met in the release run. Since the release, main
holds each slice input to its hold budget in the top's route repair: in
top-r35 the flat check passes every slice budget (slice 6's keys +3.1 ps at
FF), and the counter overflow stays as in the release after three floorplan
attempts (run record *top-r28 to top-r35*). These
changes, the new tests and the write report testbench go into release 1.1,
which needs its own clean-clone run. The flat check now also judges the hold
budgets at SS and the typical corner and the slices' scan pins, and on top-r35
it finds two more misses, both in `signoff/pending`: every slice's `scan_in[0]`
uses up to 1,314.3 ps of its 1,000 ps setup budget in shift mode
(`flat_scan_budget`; the top's and the slice's constraints cannot both hold
there), and slice 3's `out_cand[24]` uses -0.1 ps of its hold budget at SS and
typical (`flat_candidates_hold`).

## Targets

Figures come from the release run, commit `6b72337`, layouts release-1.0
(identical in every flow figure to top-r27 over slice-r6), unless a row names
another run. A row names the sign-off command or the project's own script that
measured it. Every figure that rests on the SRAMs' typical-only timing views or
their power estimates is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 709 ps | slice: setup +2.99 ps at SS, hold +11.6 ps at FF; top: setup +1.178 ps at SS, hold +3.158 ps at FF | sign-off |
| Throughput | 1 key per cycle | 1.000 lookups per cycle | sign-off bench |
| Key in to result out | 17 cycles, fixed | 17 | sign-off bench |
| Rules per slice | 1,024 | 99.07% placed by the loader over seeds 1 to 10 | model loader tests |
| Clock insertion | at most 650 ps | 450.9 to 617.0 ps at SS, 357.2 to 488.0 ps at FF over every register of both levels | `make flat-timing flat-check` |
| Clock skew | at most 120 ps | registers: 114.7 ps at SS, 93.3 ps at FF over every register of both levels; all sinks with the memories' clock pins: 221.2 ps at SS, 163.1 ps at FF; port registers 19.2 ps | `make flat-timing flat-check`; sign-off clocks |
| SLVT share | at most 32% of cells | slice 2.18%, top 17.68%, whole chip 5.52% | `make check-slvt` |
| Outline | slice at most 35,000 um2, top at most 361,000 um2 | slice 34,908 um2, top 359,744 um2 | sign-off size |
| Slice utilization | 62% | 62.6% placed, 63.5% routed | `make check-slice-layout` |
| Channels between slices | at most 12 um | 11.568 um | `make check-slice-layout` |
| Static IR drop per rail | 3% over both levels (slice 1.0%, top 2.0%) | slice 0.365% VDD, 0.324% VSS; top 1.18% VDD, 1.64% VSS (fed from the M9 bumps); sum 1.55% VDD, 1.96% VSS; estimates from the SRAMs' power figures | sign-off ir; `make check-ir-sum` |
| DRC and LVS | clean | slice: DRC on 73 of 361 windows, LVS; top: DRC on 736 of 3,680 windows, LVS; all pass | sign-off |
| Coverage | 90% of lines and branches | slice and top: 100% of lines, 100% of branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | slice: 29 of 30, 19 of 20 (survivors argued equivalent in the design review); top: 27 of 30, 20 of 20 | sign-off mutants |
| Power | none | slice 92.58 mW, top 795.8 mW with each slice at its own figure; estimates | sign-off power |

The skew limit counts registers, as the clock plan budgets it. The counter
memories are clocked on purpose through their own gates, hung on level 3's tap
ahead of the registers, so that their inputs have hold time and their read data
more of the cycle; the slices' entry memories likewise arrive ahead of the
slice registers. Their pins are held apart from the skew figure, and their
setup and hold are timed at every pin instead (the flat check's worst hold at a
counter memory input is 70.7 ps at FF).

## Release 1.0

Release 1.0 was built from commit `6b72337`. The tag `v1.0` names the commit
that adds its records, whose design files are those of `6b72337`. The release
run, `make -k signoff SIGNOFF_JOBS=14` on a clean clone, took 1 h 46 min, and
`make handoff` and `make handoff-check` built and read back nine views a level.
The run record *Release 1.0* gives each level's verdict and timing, each of
the project's own scripts and what was not run.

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
| `make flat-timing flat-check` | flat timing of both levels in both modes at SS, typical and FF: insertion (limit at SS), skew, slice port budgets per instance with the scan pins (setup at SS, hold at every corner), hold at every counter SRAM input |
| `make own-checks` | SLVT share, slice utilization and channels, the summed IR drop of both levels, global-route overflow around the counters, the scan port exception (`check-scan-ports`) and the supply bumps (`check-bumps`) |
| `make scan-sim` | scan shift through every chain of both routed netlists |
| `make xcheck-sim` | four-state reset simulation of the RTL and the routed top |
| `make write-report-sim` | white-box RTL simulation at 8, 6 and 4 slices: each write loads every register, memory and report at the edges that the interface specification tabulates, and each slice's S1 clock gate pulses only when enabled |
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
