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

![Routed slice partition (acl_slice), run slice-r1](runs/acl_slice_route.png)

The design is **not signed off**. The slice partition is routed to GDS and
passes sign-off timing; the top level is placed, not yet routed. Open items
stand in `signoff/pending` and `runs/index.rst`.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 709 ps | slice: setup +18 ps, hold +14 ps (sign-off, routed, extracted); top: setup +7.6 ps placed, ideal clocks | slice-r1, top-r3 |
| Throughput | 1 key per cycle | 1.000 lookups per cycle | bench-r1 (workload) |
| Key in to result out | 17 cycles, fixed | 17 | bench-r1 (workload) |
| Rules per slice | 1,024 | 99.07% placed by the loader over seeds 1 to 10 | model loader |
| Clock insertion | at most 650 ps | slice alone: 531 ps latest mean arrival with 330 ps at the pin; top not built | slice-r1 |
| Clock skew | at most 120 ps | slice alone: 26 ps; over both levels not measured | slice-r1 |
| SLVT share | at most 32% of cells | slice 1.4%, top 3.5% (placed) | slice-r1, top-r3 |
| Slice utilization | 62% | 63.3% after routing | slice-r1 |
| Channels between slices | at most 12 um | 11.57 um | top-r3 |
| Static IR drop per rail | 3% over both levels | not measured yet | |

## Using the repository

You need the machine's tools on `PATH`: the sign-off command `signoff`, which
is the project's sign-off and is required, the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD, Verilator
and the OpenROAD flow scripts in `$FLOW_HOME` with the ASAP7 platform.

The test command, which CI runs, is:

    make ci

It runs the reference model's tests, the sign-off command's lock, design and
testbench checks, the layout flow at full size (the slice to GDS and abstract,
the top through placement) with a gate on each stage's slack, overflow and
router violations, the early sign-off of each level's placed layout, and the
floorplan checks, each of which is also seen to fail on a bad input.

Other targets: `make slice`, `make slice-STAGE` and `make top-STAGE` (stages
synth, floorplan, place, cts, grt, route, final, gds, abstract, picture).
Build results go to `build/`, which can be a link to a cache folder; each stage
reruns only when the content of its inputs changes.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the simulation models of the two SRAMs |
| `model/` | Python reference model and loader, with tests |
| `doc/` | specification (`plan.rst`, `interface.rst`), review table, integration notes |
| `constraints/` | constraint sets of the slice and the top |
| `flow/` | layout settings and scripts by level |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, locked limits and open items |
| `scripts/` | the project's own checks |
| `runs/` | table of runs and their records |
