Dipolog-ACL plan
================

Dipolog-ACL is the ACL lookup and aggregation block of one 800 Gb/s switch
ingress pipeline, built in ASAP7 for a 1.41 GHz core clock. Every cycle it takes
a 320-bit key and 48 bits of metadata from the parser, looks the key up in eight
tuple slices, and 17 cycles later sends one merged 64-bit action to the
admission stage. Each slice masks the key, hashes it to one of 256 buckets and
reads four ways of 384 bits from twelve single-port memories. The spine between
the two columns of slices broadcasts the key upward, reduces the slice
candidates upward level by level, merges the four group winners and counts
packets and bytes for every winning rule in sixteen 1R1W memories. A 32-bit
AHB-Lite port on a separate fabric clock programs the slices and reads and
clears the counters.

What is seen at the ports and registers is specified in the interface
specification. This plan gives the structure behind it: levels, pipeline,
memories, floorplan, clocking, power and budgets.


Levels, clocks, resets and modes
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Item
     - Name
     - Notes
   * - Top level
     - ``acl_top``
     - Spine logic, counters and management, with the slices as hardened
       blocks
   * - Partition
     - ``acl_slice``
     - One abstract, instances ``g_slice[k].u_slice``, k = 0 to
       ``NUM_SLICES`` - 1
   * - Core clock
     - ``clk``
     - 709 ps (1.41 GHz) at SS, 0.63 V, 100 C, both levels
   * - Fabric clock
     - ``hclk``
     - 2.0 ns, asynchronous to ``clk``, top level only
   * - Core reset
     - ``rst_n``
     - Active low, asynchronous input, synchronized by two plain flip-flops in
       the spine and then used as a synchronous reset
   * - Fabric reset
     - ``hresetn``
     - Active low, synchronous to ``hclk``, used directly by the bus interface
   * - Modes
     - ``func``, ``shift``
     - In ``shift``, ``scan_en`` = 1 and both clocks run at 5.0 ns

Slice k sits at level k/2, level 0 at the bottom. Even slices are in the west
column in orientation R0, odd slices in the east column in orientation MY, so
both slices of a level present the same pin edge to the spine.

No ASAP7 scan flip-flop has an asynchronous reset, so every register uses a
synchronous one. The assertion of ``rst_n`` reaches the logic two cycles late
through the synchronizer and is timed like any other path. Each slice gets a
registered copy of the synchronized reset on its own ``rst_n`` port, one cycle
after the spine.

``NUM_SLICES`` sets the size. It is planned at 8 and may be 6 or 4 (whole
levels, mirrored pairs) if first synthesis shows that a level does not fit the
sign-off run. With fewer slices the missing levels pass the running result
through, so the latency stays 17 cycles.


Pipeline
--------

A key on the ports in cycle c is sampled at the edge e that ends the cycle, and
its result is on ``res_*`` in cycle c+17. Stage n is the register loaded at edge
e+n-1, so the output register (stage 17) loads at edge e+16. Level j is 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Stage
     - Where
     - Register
   * - 1
     - spine, bottom
     - Key input register
   * - 2 + j
     - spine, level j
     - Broadcast register: key or write data, valid, operation valid, write
       kind, row, way, bits 383:320 and the write enables of the level's two
       slices. It feeds both slices and the next level.
   * - 3 + j
     - slice
     - S1 input register
   * - 4 + j
     - slice
     - S2 masked key, h1, h2
   * - 5 + j
     - slice
     - S3 bucket h1 XOR D[h2], driving the memory address pins, or the address,
       data and enables of an entry write
   * - 6 + j
     - slice
     - S4 memory output register
   * - 7 + j
     - slice
     - S5 read data (1,536 bits)
   * - 8 + j
     - slice
     - S6 way compare and parity check
   * - 9 + j
     - slice
     - S7 group select
   * - 10 + j
     - slice
     - S8 ``out_cand``
   * - 11 + j
     - spine, level j
     - Capture of both ``out_cand``, masked by the spine's own delayed key valid
   * - 12 + j
     - spine, level j
     - Running reduction: level j against the result of the levels below, the
       running result winning ties
   * - 16
     - spine, top
     - Merge
   * - 17
     - spine, top
     - ``res_*`` output register, loaded with zeros in empty cycles

Key and reduction move up the spine at the same rate, so every slice sees the
same latency, the same port budgets and the same distance to its spine
registers. Metadata follows in a delay line. The counter update starts from the
stage-15 winners and lies outside the result path.

Writes share the key path. The management unit waits for a cycle in which
``key_valid`` is sampled 0 and loads the write into stage 1 with its operation
valid bit. Stage 1 takes the key and metadata at every edge, straight from their
ports, and the write data in a register of its own, and the slot's operation
bit selects between them after the registers. Its valid bits qualify them, as
in every later stage. A mask or displacement write loads the slice's register at the end
of the cycle in which it sits in S1. An entry write drives the memories from the
S3 register, in the slot a key would use to read them.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Memory
     - Count
     - Use
   * - ``fakeram_256x128``
     - 12 per slice
     - Entry storage. Memory 3w+p holds bits 128p+127 to 128p of way w, and
       the memory row is the bucket. An entry write writes the three memories of
       its way whole in one cycle, so it needs no write mask and is atomic.
   * - ``fakeregfile_128x64``
     - 16 in the top
     - Counters. Counter c of group g is row c[6:0] of memory 4g + c[8:7].
       Both clocks connect to ``clk``.
   * - Flip-flops
     - 2,048 per slice
     - Displacement table, 256 x 8 bits

The memories sit behind the wrappers ``acl_entry_ram`` and ``acl_counter_ram``.
The testbench uses its own models of both memories, because the kit's models OR
the data on a write. A read and a write of the same row in one cycle are never
relied on.

Each group's counters have two lanes, each with its own address, write-data and
write-stage registers. Lane K applies the key's increment and lane O runs a
counter command or drains a set-aside increment. A read is sampled at an edge,
the sum is loaded into the write-data register at the next, and the memory is
written at the one after. A read therefore sees the pending writes of both
lanes (four sources) besides the memory, and the bypass select is registered a
cycle ahead. The single-cycle path is memory clock-to-output, the 4:1 memory
select, the bypass select, a 40-bit adder and a flip-flop.

A counter command runs in a cycle when the key's winner in its group has no hit,
uses another memory or names the same counter. On the same counter the two
merge, the command returns the value before the key's increment, and a clear
writes back only that increment. While the winner uses the same memory but
another counter, the command waits. After four such cycles, if the group's side
register is empty or holds the command's counter, it takes the slot and the
key's increment goes into the side register. The side register keeps that
increment until a key on the same counter takes it into lane K, a command on
that counter includes it, or a cycle leaves its memory free and lane O drains
it. A second command on the same memory therefore runs once a key has named
the held counter. The lanes drop every update decided in the two cycles before
the first cycle of a core reset, so the group keeps its side register as it
stood two edges back, and the reset's first cycle writes that increment
through lane O. The write passes the reset's hold on the memory writes, and
its read takes the memory alone, since no update in the lanes is then valid.


Management
----------

The AHB subordinate, the staging registers and the command register are in the
``hclk`` domain. A command crosses to ``clk`` by a four-phase request and
acknowledge, with the command and its data held stable while the request is
high and copied by the core in one step. After a core reset the core takes a
request only once it has seen the request low. The core reset reaches the
``hclk`` side as a flag held until the core has seen it back, and while the flag
is set the ``hclk`` half of the crossing is held in reset and writes to staging
or command registers get ERROR. The ``hclk`` tree is small and local to the
subordinate.


Floorplan
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Plan
   * - Slice outline
     - About 186 x 185 um
   * - Slice memories
     - Two rows of six on the west side, in face-to-face pairs (MY beside R0)
       with a pin channel in each pair
   * - Slice logic
     - Input, hash and output registers in the east third, way compare in the
       pin channels
   * - Slice pins
     - Every signal pin and ``clk`` on the east edge, on M4 and M6. Inputs in
       the lower half, outputs in the upper half, ``clk`` near the middle.
   * - Spine
     - 80 um wide, full height, between the columns. Key input registers at its
       bottom, level registers beside each pair, AHB subordinate at mid-height.
   * - Counters
     - The 16 counter memories (8.36 x 33.6 um) on the spine's centre line beside
       level 3, as four rows of two face-to-face pairs with 6 um pin channels
       (about 46 x 134 um)
   * - Channels
     - At most 12 um between slices of a column. The west channel between
       levels 1 and 2 carries AHB to the spine.
   * - Bottom strip
     - 10 um under the west column, for the clock trunk
   * - Die
     - About 452 x 786 um
   * - Top pins
     - ``key_*`` on the bottom edge under the spine, ``res_*`` on the top edge
       above the spine, ``ahb_*``, ``hclk`` and ``hresetn`` on the west edge at
       the channel between levels 1 and 2, ``clk`` at the bottom-left corner,
       ``rst_n`` and the scan pins on the bottom edge beside ``key_*``
   * - Routing
     - Slices M1 to M6. Top M1 to M7, with M7 over the slices for top wires and
       power. M8 and M9 carry power only.

The slice outline comes from its contents at 62% utilization. Twelve memories of
16.72 x 84 um take 16,854 um2, and the cells, the displacement table included,
about 4,500 um2. (16,854 + 4,500) / 0.62 gives about 34,400 um2, which is about
186 x 185 um. The memories in two rows of six take 168 um of the height.

The die follows from the slices. The width is two slices and the spine, 2 x 186
+ 80 = 452 um. The height is the bottom strip, four slices and three channels,
10 + 4 x 185 + 3 x 12 = 786 um.

The spine is 80 um wide because the counter block (about 46 um) must leave
about 17 um on each side for the level-3 capture and reduction, the merge, the
counter datapaths and the hold buffers on the memory inputs.

Each slice has 402 signal inputs besides ``clk`` and 222 outputs on its 185 um
east edge, on two layers. ``key_*`` brings 369 pins to the 80 um under the spine, and
``res_*`` takes 102 pins out above it.


Clocking
--------

The core clock enters at the bottom-left corner, at the tap that the pipeline
shares with the parser. It runs along the bottom strip to the spine, up the
spine to its centre, and from there through a balanced tree to one tap per
level. Each level has two taps side by side: one drives the clock pins of both
slices of the level, which lie at the same height, and the other the tree of
that level's spine registers. After the trees are built, buffers are added one
at a time between each spine tap and its tree until the level's spine registers
sit at the mean of its slices' registers at SS. The counter memories are clocked
through their own clock gates, hung on level 3's tap by one buffer for each
column of memories, so that they see the clock ahead of the registers. The path
to a level-3 slice pin is about 0.92 mm. The trunk is built by script from SLVT
clock inverters of the CKINVDCx16 class about 125 um apart, on double-width M7
(M6 in the strip). The slice's clock root and its run to the pin channels are
SLVT as well. An RVT trunk would take about 0.49 ns to the far pin and miss the
insertion limit.

The delay that holds the spine registers at their level's slice mean is built
from wire and buffers in the same proportion as the slice tree, so that the two
track over corners.

Insertion delay is budgeted at SS with derates and the port's driving cell:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Budget
   * - Slice clock pin, every placement
     - 0.33 ns (0.32 to 0.335)
   * - Inside the slice, pin to register
     - at most 0.26 ns
   * - Latest register, 0.335 + 0.26
     - 0.595 ns
   * - Limit
     - 0.65 ns

Skew is budgeted over every register of both levels, as the timer measures it
(derates applied, common path removed) at every corner:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Budget
   * - Inside a slice
     - 0.04 ns
   * - Spread between slice clock pins
     - 0.015 ns
   * - Spine registers against their level's slice mean
     - 0.015 ns
   * - On-chip variation on the paths below the common point
     - 0.035 ns
   * - Sum, against a limit of 0.12 ns
     - 0.105 ns

Below their common point, the spine centre, the clock paths to the level-1 and
level-2 taps take about 0.30 ns each. A 5% derate on both gives about 0.03 ns,
which fits the OCV share.


Power
-----

Slices use M1 and M2 rails and M5 and M6 straps, with their supply pins on M6.
The top adds M7 straps over the slices' M6 pins and an M8 and M9 mesh, with bumps
on M9 as the sources for sign-off. The mesh is laid at 21.6 um and filled in to
7.2 um after routing, over the slices, the channels and the counter block. The
spine above and below the counter block keeps M8 at 21.6 um, so that no added
strap crosses the clock trunk's M7 wires there. The drops of the two levels add, so the 3%
static IR-drop limit per rail is split as 2.0% for the top and 1.0% for the
slice. Each ``fakeram_256x128`` is taken as 3 mW (36 mW per slice) and each
``fakeregfile_128x64`` as 2 mW (32 mW in the top). Cell power will be taken from
the workload run's activity and is to be measured.


Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Budget
     - Value
   * - Latency, ``key_*`` to ``res_*``
     - 17 cycles, fixed
   * - ``key_*`` input delay
     - 285 ps (the parser abuts the block)
   * - ``res_*`` output delay
     - 320 ps (the admission stage is across a channel)
   * - ``ahb_*`` input and output delay
     - 1.0 ns
   * - Slice input delay, revised constraint set
     - 0.48 ns from the spine register, leaving 0.709 - 0.48 - 0.021 = 0.21 ns
       inside the slice (first set: 0.40 ns)
   * - Slice output delay, revised constraint set
     - 0.30 ns to the spine capture register, leaving 0.39 ns inside (first
       set: 0.40 ns)
   * - Clock latency expected at the slice clock pin
     - 0.33 ns, the same for all placements
   * - Clock uncertainty
     - 21 ps setup, 8 ps hold
   * - SLVT share
     - at most 32% of cells at each level and in total
   * - Slice utilization
     - 62%
   * - Static IR drop
     - top 2.0%, slice 1.0%

One constraint set serves every slice placement. It was written before the
first slice closed, revised once from the first flat run with extracted
parasitics (top-r7), and is now frozen. In that run the spine's broadcast
reached the key and write inputs of the middle levels up to 468 ps after the
mean clock arrival, so the input budget rose to 480 ps, while the capture side
used at most 240 ps, so the output budget fell to 300 ps. The slice takes both
with positive slack. Flat slack is reported per port group for every instance
against its budget, in every mode and corner (``make flat-timing flat-check``);
the run record *Slice constraint revision* gives the figures before and after.

Port budget reference
~~~~~~~~~~~~~~~~~~~~~

The budgets on ``key_*`` and ``res_*`` count from the mean clock arrival at the
block's registers, which is how the sign-off timer measures them. The parser and
the admission stage must launch and capture from the clock tap they share with
the block, with an insertion delay that matches that mean within the skew
budget. The integration notes publish the block's mean arrival at each corner
once it is measured.

Test
----

Both clock domains have full scan, with chains per domain and no chain crossing
a domain. Scan flip-flops replace plain ones after the floorplan, and the chains
are stitched by location after global placement. Each slice has two chains. The
top has ten: chain k (k = 0 to 7) runs through slice k's two chains and then a
share of the top's ``clk`` flip-flops, chain 8 holds the rest of them, and chain
9 holds every ``hclk`` flip-flop. Synchronizer first stages never end a chain.
``scan_mode`` holds the counter memories' write enables and the slices' write
enables low during capture. Inside the slices only ``scan_en`` holds the entry
memories, so a capture edge can write them.

Clock gates are the ``ICGx1_ASAP7_75t_R`` cell behind the wrapper
``acl_clock_gate``, with the test enable on ``scan_en``. They gate the key and
metadata pipeline registers and the slice S1 to S3 registers by the stage's key
valid or operation valid, and the slice read data register by key valid alone.
Each counter memory's read and write clocks have a gate each, opened by that
port's enable. The stage-1 key and metadata registers and the ``res_*``
register are not gated.


Rule placement
--------------

A fixed hash alone spreads 1,024 arbitrary rules over 256 four-way buckets with
an average load of 4, and a fifth of them overflow. The per-slice displacement
table lets the loader move each h2 group of rules as a whole. With 1,024 random
rules the loader of the reference model places 99.07% of them on average over
seeds 1 to 10 (1,006 to 1,022 per seed), against 80.92% with D all 0. The
figures come from ``python3 -m aclmodel.loader --seeds 1-10`` run in
``model/``. A full random tuple is therefore not always placed. The rules left
over are reported and must go to another slice.


Verification
------------

The Python package ``aclmodel`` in ``model/`` is the reference model: hashes,
entries, slices, reduction and merge, counters, the register map and commands,
and the loader. Its tests run with ``python3 -m pytest -q model/tests``. The
command ``PYTHONPATH=model python3 -m aclmodel.vectors tests/cases/slice_full``
writes the testbench vectors for one slice loaded full by the loader (seed 1):
the writes that load it and the seven other slices, 2,048 keys (every rule's
key once, and misses) with their expected results, and the expected counters.
The top-level testbench is written from the interface specification and checks
against these vectors and the model.


RTL freeze
----------

The RTL is frozen. The first full pass through layout and sign-off at both
levels called for one last change: the counter groups keep four copies of their
read selects, so that no select drives all 64 bits of the add path (top-r8). A
later change to the RTL needs a reason from a report, a review or a failing
test, and its commit names that reason. Two such changes followed from the
sign-off reports of top-r18 and top-r17: stage 1 takes the key and metadata with
no enable and no select, which the key input ports' setup and hold window
needed, and each counter memory port is clocked only in the cycles that use
it, which the counter block's IR drop needed. Changes to the testbench, the
constraints' comments and the layout scripts are not RTL changes. From the
freeze on, CI also runs the sign-off command's coverage check (90% of lines and
branches, 100% of both at the freeze) and proves the last netlists of its flow
equal to the RTL.


Cell counts
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Planned cells, as placed
     - Sign-off ceiling
   * - ``acl_slice`` (one)
     - 29,000
     - 58,000
   * - ``acl_top`` (spine)
     - 35,000
     - 70,000
   * - All, eight slices
     - 267,000
     -

First synthesis and placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis at ``NUM_SLICES`` = 8 (``make slice-synth top-synth``, SS
Liberty, RVT and LVT) and the first placement (``make slice-place top-place``)
gave these figures. Placed cells leave out taps, which add 5,644 in each slice
and about 13,700 in the spine.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``acl_slice`` (one)
     - ``acl_top`` (spine)
     - All, eight slices
   * - Cells after synthesis
     - 19,069
     - 29,113
     - 181,665
   * - Flip-flops
     - 6,434
     - 8,862
     - 60,334
   * - Cells as placed
     - 21,894
     - 38,110
     - 213,262
   * - Worst setup slack at SS after placement (ps)
     - +43.4
     - +7.6
     -

The slice holds fewer cells than planned (29,000), because the hash trees and
the displacement read map to fewer gates than estimated. Even at the largest
accepted size, eight slices, the design stays below the planned 267,000 placed
cells, so ``NUM_SLICES`` stays at 8, with all 112 macros. With taps the placed
total is about 272,000 instances.

At ``NUM_SLICES`` = 8 the design gives about 213,000 placed cells without taps
(213,262 in the table, with the spine placed in top-r3), against the first
estimate of 267,000. The design was neither padded to come nearer the estimate
nor cut to stay below it.
