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

![Routed top level (acl_top), release 1.2 run (commit 2746863)](runs/acl_top_route.png)

Both levels are signed off by the sign-off command: release 1.2 (run commit
`2746863`, run record *Release 1.2*) rebuilt both levels from a clean clone
and ran the command whole on each, and it gives SIGNOFF PASS at `acl_slice`
and at `acl_top`, with the lock check comparing the locked limits. The design
as a whole is **not signed off**, because two of the project's own checks fail
in that run, on three rows of `signoff/pending`:

- DR-10, still open: 11 gcell edges within 20 um of the counter block overflow
  by one track each in the top's global route (`counter_overflow`; 5 at best,
  in top-r27 to top-r35 and release 1.0, after three floorplan attempts), and
  the top's global route ends with 12 tracks of overflow on 12 gcell edges,
  all within 20 um of the counter macros, where M6 is the only horizontal
  layer (`top_final_overflow`; 7 at best). The routed layout is clean there:
  the router ends with 0 violations, and hold is met at every counter memory
  input (flat check, worst 54.5 ps at FF over 1,280 timed inputs).
- The flat check finds `g_slice[4].u_slice/scan_in[0]` using -4.6 ps of its
  0 ps hold budget at FF (`flat_slice4_scan_hold`). No path misses: the flat
  hold slack through that pin is +58.1 ps and the worst flat hold slack of
  both levels +4.0 ps.

Every other target below is met in the release run.

## Targets

Figures come from the release 1.2 run, commit `2746863`, whose flow figures
equal top-r41, unless a row names another run. A row names the
sign-off command or the project's own script that measured it. Every figure
that rests on the SRAMs' typical-only timing views or their power estimates is
an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 709 ps | slice: setup +2.992 ps at SS, hold +11.626 ps at FF; top: setup +1.480 ps at SS, hold +5.147 ps at FF; flat: setup +5.1 ps at SS, hold +4.0 ps at FF | sign-off; `make flat-timing flat-check` |
| Throughput | 1 key per cycle | 1.000 lookups per cycle | sign-off bench |
| Key in to result out | 17 cycles, fixed | 17 | sign-off bench |
| Rules per slice | 1,024 | 99.07% placed by the loader over seeds 1 to 10 | model loader tests |
| Clock insertion | at most 650 ps | 458.1 to 617.9 ps at SS, 354.4 to 486.7 ps at FF over every register of both levels | `make flat-timing flat-check` |
| Clock skew | at most 120 ps | registers: 109.9 ps at SS, 87.3 ps at FF over every register of both levels; all sinks with the memories' clock pins: 233.3 ps at SS, 164.2 ps at FF; port registers 23.5 ps | `make flat-timing flat-check`; sign-off clocks |
| SLVT share | at most 32% of cells | slice 2.18%, top 17.67%, whole chip 5.50% | `make check-slvt` |
| Outline | slice at most 35,000 um2, top at most 361,000 um2 | slice 34,908 um2, top 359,744 um2 | sign-off size |
| Slice utilization | 62% | 62.6% placed, 63.5% routed | `make check-slice-layout` |
| Channels between slices | at most 12 um | 11.568 um | `make check-slice-layout` |
| Static IR drop per rail | 3% over both levels (slice 1.0%, top 2.0%) | slice 0.365% VDD, 0.324% VSS; top 1.20% VDD, 1.64% VSS (fed from the M9 bumps); sum 1.56% VDD, 1.96% VSS; estimates from the SRAMs' power figures | sign-off ir; `make check-ir-sum` |
| DRC and LVS | clean | slice: DRC on 73 of 361 windows, LVS; top: DRC on 736 of 3,680 windows, LVS; all pass | sign-off |
| Coverage | 90% of lines and branches | slice: 100% of lines, 100% of branches; top: 99.8% of lines, 98.4% of branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | slice: 29 of 30, 19 of 20; top: 28 of 30, 20 of 20 (survivors argued in the design review) | sign-off mutants |
| Power | none | slice 92.58 mW, top 795.7 mW with each slice at its own figure; estimates | sign-off power |

The skew limit counts registers, as the clock plan budgets it. The counter
memories are clocked on purpose through their own gates, hung on level 3's tap
ahead of the registers, so that their inputs have hold time and their read data
more of the cycle; the slices' entry memories likewise arrive ahead of the
slice registers. Their pins are held apart from the skew figure, and their
setup and hold are timed at every pin instead (the flat check's worst hold at a
counter memory input is 54.5 ps at FF).

## Releases

| Release | Run commit | Record commit | Run record | Verdicts |
|---|---|---|---|---|
| 1.2 | `2746863` | `98f5feb` | *Release 1.2* | SIGNOFF PASS at both levels; `check-counter-congestion` (DR-10) and one slice hold budget of the flat check fail (listed) |
| 1.1 | `b67346a` | `b7a2e5f` | *Release 1.1* | SIGNOFF PASS at both levels; `check-counter-congestion` fails (DR-10, listed) |
| 1.0 | `6b72337` | `d8fbead` | *Release 1.0* | SIGNOFF PASS at both levels; the counter check and slice 6's key hold budget in the flat check fail (listed) |

A release is one run of `make -k signoff SIGNOFF_JOBS=14` on a clean clone,
followed by `make handoff` and `make handoff-check` in the same clone, which
build and read back nine views a level. The release 1.2 run took 2 h 1 min and
its hand-off 2 min. The tags `v1.0`, `v1.1` and `v1.2` name the commits that
add the records, whose design files are those of the run commits. A clone of main
carries no tags, so the table names both commits.

Release 1.1 adds to release 1.0 a core head register in front of each slice's
scan chain, the slice input and output hold budgets in the top's route repair,
the flat check at every corner with the scan pins, and the write report
testbench. Release 1.2 adds the two changes below. `git diff RUN RECORD --
rtl constraints flow tools tb signoff/*.toml` is empty for each release's run
and record commits.

## Changes in release 1.2

Release 1.2 carries two changes of function, laid out again at full size:

- Group 3, which holds the deny and redirect rules, leads the merged action:
  the merge order is 3, 0, 1, 2 (interface specification, section Keys and
  results). This change was first made as an ECO of release 1.1's routed top
  (run record *ECO eco-r1*). Its patches in `eco/` and the ECO's make files,
  scripts and sign-off configuration stay in the tree, outside the build and
  CI, and run at commit `93cdc56`.
- A counter command that keys keep blocked now ends within a bound. The group
  keeps a set-aside increment until a key or a command names its counter or a
  cycle leaves its memory free, so a command runs at the latest in the cycle
  after the first key that names the held counter, once it has waited four
  cycles (within max(5, N + 1) cycles under round robin over N counters of one
  memory), and a core reset writes the held increment to its counter. Only
  keys that use the command's memory in every cycle and never name either
  counter keep a command waiting (interface specification, section Requests
  that meet). The run record *counter-r1 and top-r39 to top-r41* gives the
  tests, which fail on the counter group before the change, and the layout
  runs.

In the release 1.2 run the counter add and bypass path, from the memory read
data through the memory and bypass selects and the 40-bit adder into the
write-data register, has +38.4 ps of setup slack at SS in the worst group
(`make counter-paths`, group 1's `k_write_data[39]`), and the other eleven
register groups of the four counter groups have +40.5 to +69.2 ps.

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

`make counter-paths`, after the top's sign-off, reports the setup slack of
every counter group's add and bypass path on sign-off's SS parasitics. It is a
report with no limit of its own, since the slack check covers those paths.

`make handoff` builds the hand-off views of both levels from the routed
databases into `build/handoff`, with a manifest of the commit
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
| `eco/` | patches and make files of the functional ECO on release 1.1, which run at `93cdc56` and are outside the build |
