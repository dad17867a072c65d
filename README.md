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
passes the sign-off command's timing, layout and decks groups. The top level is
routed to GDS with no router violations but misses setup by 77 ps at SS and hold
by 18 ps at FF. Open items stand in `signoff/pending` and `runs/index.rst`.

## Targets

Figures come from the sign-off command where the run names it, otherwise from
the flow's own stage reports.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 709 ps | slice: setup +38.5 ps, hold +14.4 ps at FF (sign-off); top: setup -77.2 ps, hold -17.7 ps at FF (sign-off) | slice-r2, top-r4 |
| Throughput | 1 key per cycle | 1.000 lookups per cycle | bench-r2 (workload) |
| Key in to result out | 17 cycles, fixed | 17 | bench-r2 (workload) |
| Rules per slice | 1,024 | 99.07% placed by the loader over seeds 1 to 10 | model loader |
| Clock insertion | at most 650 ps | top registers 470 to 623 ps at SS; slice pins 333 to 354 ps plus about 196 ps inside the slice (stage reports, no flat run) | top-r4, slice-r2 |
| Clock skew | at most 120 ps | slice alone 19.9 ps, top alone 44 ps (sign-off); over both levels not measured | slice-r2, top-r4 |
| SLVT share | at most 32% of cells | slice 1.8%, top 6.5% | slice-r2, top-r4 |
| Slice utilization | 62% | 63.9% (sign-off) | slice-r2 |
| Channels between slices | at most 12 um | 11.57 um | top-r3 |
| Static IR drop per rail | 3% over both levels (slice 1.0%, top 2.0%) | slice 0.33% (sign-off, estimate from macro power figures); top not measured | slice-r2 |
| DRC and LVS | clean | slice clean (sign-off decks); top not run | slice-r2 |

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
