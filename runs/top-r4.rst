top-r4: first routed top
========================

The top was taken from placement through the clock tree, routing, fill and GDS
with ``make top-gds`` (four threads; clock tree 50 s, global route 125 s,
detailed route with repair 261 s), and timed with
``signoff run signoff/acl_top.toml --only timing`` (72 minutes).

The clock trunk is built by script: twelve SLVT ``CKINVDCx16`` inverters on wide
M6 and M7, five of them 125 um apart from the bottom-left pin to the split at
403 um, then a two-level split to one tap per level. The tree builder then
builds the gated and ``hclk`` trees, then the four tap trees, so that each tap
tree balances against the delay behind its gates.

.. list-table::
   :header-rows: 1

   * - Level
     - Slice clock pins, mean (ps)
     - Spine registers (ps)
     - Spine mean against the level's slice register mean (ps)
   * - 0
     - 353.6
     - 475 to 617
     - -3.0
   * - 1
     - 334.1
     - 475 to 596
     - +8.2
   * - 2
     - 333.0
     - 470 to 610
     - +2.7
   * - 3
     - 348.3
     - 474 to 623
     - +11.8

Every register is within the 0.65 ns insertion limit at SS. The slice pins
spread over 20.6 ps against the planned 15 ps: levels 0 and 3 come out later
than levels 1 and 2.

.. code-block:: text

   SIGNOFF FAIL acl_top (not signed off): 6 passed; failed: slack, electrical
   setup/func/SS  -0.07716 ns, g_group[3].u_counter.g_ram[2].u_ram.u_macro/rdata_out[10]
                  to g_group[3].u_counter.k_write_data[23]; 227 of 22242 endpoints miss
   hold/func/FF   -0.017726 ns, key_data[134] to u_input.stage_data[134]; 278 endpoints miss
   hold/shift/FF  -0.0148 ns, the same path
   port_buffers   hresetn reaches logic with no buffer
   figures: clock_skew_ns 0.044, clock_latency_ns 0.568, clock_slew_ps 31.6

Two causes. The counter add path (macro read data, memory select, bypass and the
40-bit byte adder) sits in a congested spine beside the counter block, where
only M6 crosses the macros horizontally. The key input registers fail setup at
SS and hold at FF on the same endpoints, so hold buffers can't mend them: the
repair after routing added them, lost 13 ns of total setup slack and undid both
rounds. Their clock must come to the mean arrival, most likely from a branch of
their own. The next run takes both fixes, a buffer on ``hresetn``, and a
balance of the level 0 and level 3 taps.

The top was placed and routed against the slice views of an earlier slice run
(same LEF), while sign-off timed it with the views of slice-r2. The layout group
was stopped while checking routing, with placement passed; grid, macros, power,
IR drop, DRC, LVS and the flat timing over both levels were not run.

top-r5 is the same flow rebuilt from a clean checkout by ``make ci`` (33 minutes
for the whole CI run), now against the views of slice-r2. Its flow report reads
-20.4 ps of setup at SS, all on the key input registers (``u_input.stage_data``),
and +0.6 ps of hold at FF, with 23 tracks of global-route overflow beside the
counter block and no router violations. The counter add path met in this run,
which points at the slice views and the placement around the counter block
rather than at the RTL. Sign-off timing was not run on top-r5.
