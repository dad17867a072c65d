Dipolog-ACL design review
=========================

The plan was reviewed before any design work, with the plan and the requirements
as the only inputs. Each finding below was shown by working a concrete case
through the plan, and the plan was fixed before the specification was written.
A second review then checked the fixed plan in the same way, and its four cases
(R2-1 to R2-4) were checked against the design as the specification now fixes
it. The testbench runs of bench-r1 cover DR-1 to DR-7, R2-2 and R2-3, and those
of counter-r1 cover R2-4. DR-8 to
DR-10 were run on the routed top of record (top-r8 over slice-r3) with ``make
flat-timing flat-check`` and the congestion check (``make
check-counter-congestion``).

.. list-table::
   :header-rows: 1
   :widths: 6 7 29 26 22 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-1
     - high
     - The clock gates opened on key valid alone. A write rides a slot without
       a key, so the gated stage-1, broadcast and slice S1 to S3 registers still
       hold the previous key. An entry write then stores that key's bits beside
       the new upper bits and parity and fails parity on every read, and a mask
       write loads the old key as the mask. A hit followed by ten idle cycles is
       recomputed from the held read data and counted 11 times.
     - An operation valid bit rides with every slot, and the gates open on key
       valid or operation valid. The spine masks each captured candidate with
       its own delayed key valid. ``res_*`` is not gated and loads zeros in
       empty cycles.
     - Testbench: mask and entry writes between keys, then lookups that must
       hit the new entry. One hit followed by idle cycles, with its counter
       read back as one packet.
     - passed in the testbench run gating (bench-r1)
   * - DR-2
     - high
     - Management waited for a slot without a key while holding
       ``ahb_hreadyout`` low. At one key per cycle a counter read never
       completes and the bus hangs. A counter hit in every cycle wraps its
       24-bit packet field every 11.9 ms without being read.
     - Commands are posted, with busy and aborted in ``STATUS`` and ERROR for
       a staging or command write while busy. Counter commands run at their
       group's counter unit beside the key updates, merged with the update
       when both name the same counter.
     - Testbench: counter reads and clears during the full-rate workload
       complete and match the model. ``STATUS`` polls complete during full-rate
       traffic.
     - passed in the testbench run workload (bench-r1)
   * - DR-3
     - high
     - A core reset during an open handshake. A read-and-clear has cleared its
       counter and raised the acknowledge. The reset drops the acknowledge
       after two ``clk`` cycles (1.42 ns), less than an ``hclk`` period, so the
       fabric side misses it about 29% of the time. The request is still high,
       and after the reset the core runs the command again and returns about 0
       with OKAY.
     - After its reset the core takes a request only once it has seen the
       request low. The core reset reaches the fabric side as a flag held until
       seen. The fabric side then clears busy and sets aborted, and the
       specification says that an aborted command may have taken effect.
     - Testbench: a core reset of the shortest allowed length in each phase of
       the handshake, then ``STATUS`` and the counters checked.
     - passed in the testbench run handshake (bench-r1)
   * - DR-4
     - high
     - A fabric reset during an open handshake. The core has taken a
       read-and-clear C1, the reset drops the request, and software writes C2.
       C1's acknowledge then completes C2 with C1's data, or the core runs C1
       with C2's staged data.
     - A fabric reset returns only the bus interface to idle. The crossing is
       reset by the core reset alone, so C1 completes and busy stays set until
       it does. The core copies command and data in one step.
     - Testbench: a fabric reset in each phase of the handshake, followed at
       once by a new command, with the effects and data of both checked.
     - passed in the testbench run handshake (bench-r1)
   * - DR-5
     - high
     - The first transfer after a fabric reset. ``hresetn`` rises on an
       ``hclk`` edge and a write is sampled at the next edge, while a two-stage
       reset synchronizer still holds the subordinate in reset. The write is
       dropped with OKAY.
     - ``hresetn`` is used directly as the bus interface's synchronous reset,
       timed with the AHB input delay. The specification gives the exact cycles
       around a core reset in which keys are ignored.
     - Testbench: an AHB write in the first cycle after ``hresetn`` rises, read
       back. Keys in the ignored cycles give no result, and the key in the
       first accepted cycle gives a correct one.
     - passed in the testbench run resets (bench-r1)
   * - DR-6
     - medium
     - An asynchronous-clear synchronizer lets the assertion of ``rst_n`` reach
       every synchronous reset untimed. A metastable slice reset register can
       let an entry write reach one or two of its way's three memories, leaving
       a torn entry that fails parity.
     - ``rst_n`` is synchronized on both edges by plain flip-flops. Assertion
       comes two cycles late and is timed like any other path.
     - Testbench: a core reset in mid-traffic with an entry write in flight,
       and the entry read back whole, old or new. Sign-off timing covers the
       reset paths.
     - passed in the testbench run resets (bench-r1)
   * - DR-7
     - high
     - A fixed hash cannot hold 1,024 rules per slice. Arbitrary masked keys
       load 256 four-way buckets with an average of 4, so about 95 buckets
       overflow and about 19.5% of the rules cannot be placed.
     - Bucket h1 XOR D[h2], with a 256 x 8-bit displacement table per slice
       written over AHB. The reference model has the loader.
     - Model: ``python3 -m aclmodel.loader --seeds 1-10`` (in ``model/``)
       places 99.07% of 1,024 random rules on average, 1,006 to 1,022 per seed,
       against 80.92% with D all 0. Up to 18 rules of a random full tuple stay
       unplaced and are reported. Testbench: one slice loaded by the loader
       (``tests/cases/slice_full``), every placed rule hit.
     - model run; testbench run full_slice passed, every one of the 1,014 placed rules hit (bench-r1)
   * - DR-8
     - high
     - The far slices' clock arrives late. The path to a level-3 slice pin is
       about 0.92 mm. RVT repeaters on M7 at SS take about 0.49 ns, and the
       slice tree 0.25 to 0.28 ns, against 0.65 ns. The first budget also left
       out the pin spread and the 5% derate.
     - A trunk of SLVT clock inverters of the CKINVDCx16 class about 125 um
       apart on double-width M7 (M6 in the bottom strip), placed by script, and
       an SLVT slice root. The budget is 0.33 ns at the pin and 0.26 ns inside,
       both at SS with derates.
     - Run: the insertion report on the routed flat design at SS, every
       register of both levels, against 0.65 ns.
     - met in top-r8: 445 to 605 ps at SS, 346 to 476 ps at FF
   * - DR-9
     - medium
     - The skew split left no room for on-chip variation. Level-1 and level-2
       spine registers share the tree only up to the spine centre. 0.30 ns
       below that point on each side with 5% derates adds 0.03 ns to 0.10 ns
       nominal, which gives 0.13 ns against 0.12 ns.
     - Skew is budgeted as the timer measures it at every corner: 0.04 ns in
       the slice, 0.015 ns pin spread, 0.015 ns for the spine registers against
       their level's slice mean and 0.035 ns for variation. Spine delay pads are
       built from wire and buffers in the slice tree's proportion.
     - Run: the flat skew report over every register of both levels at every
       corner, against 0.12 ns.
     - met in top-r8, with 0.4 ps to spare: 119.6 ps at SS, 96.7 ps at FF.
       The pin spread (27.2 ps against 15) is open
   * - DR-10
     - medium
     - Counter memories and level-3 registers both needed the top of a 60 um
       spine. Sixteen 8.36 x 33.6 um memories in face-to-face pairs across
       60 um cover the height of level 3's output half and leave 3.3 um pin
       channels for 1,280 memory inputs that each need hold buffers.
     - An 80 um spine, with the counters on its centre line as four rows of
       two face-to-face pairs with 6 um channels. About 17 um remain on each
       side for the level-3 registers, counter datapaths and hold buffers.
     - Run: the routed top with no global-route overflow near the counters,
       and hold met at the fast corner on every counter memory input.
     - open in release 1.1 (commit ``b67346a``): 15 gcell edges within
       20 um of the counter block overflow by one track each (5 at best, in
       top-r27 to top-r35), which the router routes with 0 violations; hold
       met at every counter memory input (flat check, worst 56.7 ps at FF)
   * - R2-1
     - medium
     - The 285 ps input and 320 ps output budgets did not say which clock
       arrival they count from. Inside the block the clock arrives 0.33 to
       0.6 ns after the pin, so counting from the pin or from the registers
       moves the parser's share by that much. Parser and block could each meet
       their budget while the path between them fails.
     - Settled in the specification: the budgets count from the mean clock
       arrival at the block's registers, as the sign-off timer measures them.
       The parser and the admission stage launch and capture from the clock
       tap they share with the block, with insertion matching that mean within
       the skew budget. The integration notes publish the mean arrival per
       corner.
     - Sign-off port budget report. The integration notes' table of mean
       arrival, once measured.
     - mean arrival published from top-r8 (0.491 ns at SS, 0.393 ns at FF);
       port slack in the top's whole sign-off run
   * - R2-2
     - high
     - A command written while the core is in reset. Once the fabric side has
       cleared busy after the reset flag, a ``CMD`` write sets busy and raises
       the request. On leaving reset the core waits to see the request low
       before taking one, the request stays high, and busy never falls. Every
       later staging or command write gets ERROR, so the port is dead.
     - Fixed. The fabric half of the crossing is held in reset while
       core_in_reset is 1, and writes to staging and ``CMD`` get ERROR. A
       command written just before the flag rises ends aborted. Checked: the
       request can rise only after the core has left reset and seen the flag,
       and by then the core has seen it low.
     - Testbench: a ``CMD`` write while core_in_reset is 1 gets ERROR, and a
       command written in the first cycle after it falls completes.
     - passed in the testbench run handshake (bench-r1)
   * - R2-3
     - high
     - A counter clear beside an update of another counter of the same group.
       The clear used the group's write-data and write-stage registers, but
       the bypass followed only the key updates. A key hitting the cleared
       counter a cycle later read the memory before the clear was written and
       wrote back the old value plus its increment, undoing the clear.
     - Fixed. Lane O has its own write-data and write-stage registers, and
       both lanes' registers feed the bypass (four sources and the memory).
       Checked: every write still pending when a read is sampled sits in one
       of the four sources.
     - Testbench: a read-and-clear of counter A with hits on A and on another
       counter of the group in the following cycles, with the counts compared
       to the model.
     - passed in the testbench run counters (bench-r1)
   * - R2-4
     - high
     - A counter read starving at full key rate. When every key's winner in
       the group uses the same memory as the command but another counter, the
       command never finds a free read slot and busy never falls.
     - Fixed. After four waiting cycles the command takes the slot once the
       group's side register is empty or holds its counter, and the key's
       increment goes into the side register. The side register keeps it until
       a key or a command names its counter or a cycle leaves its memory free,
       so a later command on that memory runs once a key names the held
       counter, within max(5, N + 1) cycles under round robin over N counters. A core
       reset writes the held increment to its counter. The interface
       specification states the one case left: keys that use the memory in
       every cycle and never name either counter.
     - Testbench: four commands in a row under round robin over 126 and over
       8 counters of one memory, one hot counter and random traffic, each
       required to finish within that bound while the keys go on, with every
       count exact afterwards. Testbench: a core reset at 12 ages of a held
       increment and two reset lengths, with every count exact.
     - passed in the testbench run counters (counter-r1), whose parts held_round and held_reset fail on the counter group before the change

Slice hold budget and write completion
--------------------------------------

After release 1.0 the top's route repair began to hold each slice input to its
hold budget, and the interface specification gained the derivation of the
write report count. Both were reviewed by working cases through the
specification, the clock plan and the slice constraints, on the layout of
top-r33: both modes, the three corners, all eight instances, both edges, and a
write followed by each reset at every edge from e+1 to e+9.

.. list-table::
   :header-rows: 1
   :widths: 6 7 29 26 22 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R3-A
     - low
     - The minimum delay at a slice pin was taken from the worst-slack path,
       but the budget is judged on the worst edge. In 40 of 212 pins these
       differ, and the rise hold time is about 10 ps below the fall one, so
       the repair could stop 2 ps short of the floor (slice 6 ``in_key[122]``).
     - Fixed. Each edge gets its own value from its own path.
     - Flat check, hold use per group at FF
     - fixed in top-r35
   * - R3-B
     - low
     - The values were computed on the repair's working wires, not freshly
       extracted ones, and the hook printed no summary after the repair.
       The view's hold time also moves with the slew at the pin, which the
       budget ignores, so a weak hold buffer gains 2 to 3 ps less than
       planned.
     - Fixed: the hook extracts before it sets the values and prints the
       budgets after the repair. The slew effect is left to the final ECO's
       1 ps floor.
     - Final ECO summary, flat check
     - fixed in top-r35
   * - R3-C
     - low
     - The write inputs (``in_wr_*``) were in neither the route repair's nor
       the ECO's list, at 6.1 ps of hold use at least, so only the flat check
       would see a regression. The flat check has no group for the slices'
       ``scan_in`` and ``scan_out`` pins (40.3 ps of hold use at least on
       ``scan_in``).
     - ``in_wr_*`` added to both lists, and a value below 0 is not set, since
       the view then asks more than the budget. The flat check gains the groups
       ``scan`` and ``scan_out``.
     - Flat check for ``in_wr_*`` and for the scan pins (groups ``scan`` and
       ``scan_out``)
     - write inputs fixed in top-r35; scan pins checked, and ``scan_in`` uses
       up to 1,314 ps of its 1,000 ps setup budget in shift (open)
   * - R3-D
     - low
     - The flat check checks the hold budgets at FF only, while sign-off
       times SS, typical and FF. Measured by hand on top-r33: at least 21.6 ps
       of hold use at the typical corner and 46.0 ps at SS.
     - Add typical sessions and hold rows at the typical corner and SS to the
       flat check.
     - Flat check, hold use per group at SS, typical and FF
     - check added; slice 3 ``out_cand[24]`` uses -0.1 ps at SS and typical
       (open)
   * - R3-E
     - medium
     - The specification said that a core reset drops a write when n is e+4
       or earlier and lands it when n is e+5 or later. That holds for entry
       writes to slices 6 and 7 only. The sign-off testbench run of seed 10
       shows a write to slice 2 landing with the reset at slot + 3 and + 4.
     - Fixed in the specification: thresholds by level and kind (entry writes
       e+1+j and e+2+j, mask and displacement words e+j-1 and e+j, the latter
       derived from the RTL).
     - Sweep run: entry writes to slices 2 and 7 and mask writes to slice 5,
       cut by the shortest core reset at each n from e (slice 7 from e+2),
       each outcome checked against its level's thresholds
     - specification fixed; test passed in the sweep run (seed 10)
   * - R3-F
     - wording
     - "Aborted at 0 only when n is e+8 or later" is true, but a write that
       landed and was reported usually ends aborted at 1 too, since the
       reset's flag reaches the port before the acknowledge (slice 7 ended
       aborted up to slot + 16).
     - Fixed in the specification.
     - Sweep run, stage cuts of slice 7 (printed)
     - fixed
   * - R3-G
     - low
     - The RTL clears aborted whenever ``hresetn`` is low while core_in_reset
       reads 1, but the specification said so only for both resets low
       together, and said elsewhere that a fabric reset keeps aborted. A core
       reset that drops a write, followed by a short fabric reset in the
       flag's tail, ends with busy 0 and aborted 0.
     - Fixed in the specification, which now states the RTL's behaviour.
     - Sweep run: an entry write dropped at n = e, then a fabric reset while
       core_in_reset reads 1, with ``rst_n`` low and in the flag's tail after
       it rises. Busy and aborted end at 0 and the way keeps its old entry.
     - specification fixed; test passed in the sweep run (seed 10)
   * - R3-H
     - low
     - The white-box write report testbench checks the memory and report
       edges with eight slices only, and not the mask and displacement load
       edges or the S1 to S3 edges.
     - Run it with ``NUM_SLICES`` of 4 and 6 and check the load edges.
     - ``make write-report-sim`` at 8, 6 and 4 slices, RTL only
     - fixed

Slice chain head registers and slice output budgets
---------------------------------------------------

The flat check of top-r35 found every slice's ``scan_in[0]`` using 1,233.7 to
1,314.3 ps of its 1,000 ps setup budget in shift. The top's port took its own
1,000 ps, and the wire to the slice about 260 ps more, so the top's and the
slice's constraint sets could not both hold. The slice's set is frozen, so the
top RTL was changed after freeze: a core register ``g_slice[k].scan_head``,
which loads ``scan_in[k]`` gated by ``scan_en``, now launches each slice chain.
The same round holds the slices' outputs to their hold budget in the route
repair (slice 3's ``out_cand[24]`` read -0.1 ps at SS and typical). The change
was reviewed by working cases through the netlist, the chain trace and the flat
and sign-off timing of top-r37: both modes, all ten chains, the three corners,
all eight instances, and a core reset during shift.

.. list-table::
   :header-rows: 1
   :widths: 6 7 29 26 22 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R4-A
     - medium
     - The head register's scan input is timed from ``scan_in[k]`` in
       ``func``, though ``scan_en`` = 0 never selects it. Hold buffers for
       the port's 0 ps minimum delay sit on it, and it is the worst setup
       path of ``func`` at SS (2.7 ps, head 0; 14.1 ps of hold at FF).
     - None. The limits give the scan ports 285 ps in ``func``, and the top
       meets that budget as it does for every port. A false path would hide
       a budget that the limits name.
     - Sign-off timing, ``setup/func/SS``
     - met, kept timed
   * - R4-B
     - none
     - Head wiring and polarity in the routed netlist: SE from ``scan_en``,
       SI from the buffered port, D from the AND gate, QN through an
       inverter to the slice pin. The slice pin reads 0 from the first edge
       in ``func`` and the port's bit one cycle later in shift.
     - None needed.
     - ``make scan-sim-top``, ``make check-scan-ports``
     - passed
   * - R4-C
     - none
     - Chains 0 to 7 hold 6,677 flip-flops (head, 6,434 in the slice, 242
       in the top), chain 8 6,680 and chain 9 862, in the scan stitch's log
       and the tracer alike. No chain ends on a synchronizer's first stage,
       and the longest chain, and so the shift count, is unchanged.
     - None needed.
     - ``make scan-sim-top``, which fails with top-r35's lengths on chains
       0 to 7
     - passed
   * - R4-D
     - none
     - Timing into every slice's ``scan_in[0]`` and ``scan_in[1]``: hold
       uses at least 13.0 ps at FF, 37.9 ps at typical and 71.7 ps at SS,
       and setup in shift at most 251.7 ps at ``scan_in[0]`` and 368.0 ps at
       ``scan_in[1]``.
     - None needed.
     - Flat check, group ``scan``
     - passed
   * - R4-E
     - none
     - A core and fabric reset during shift. Every flip-flop resets through
       D, so shift ignores both resets. The shift testbench holds both low
       throughout, and a run that toggles both about ten times during the
       shift also passes every chain.
     - None needed. The toggling run is not part of ``make scan-sim``.
     - ``make scan-sim-top``
     - passed
   * - R4-F
     - none
     - The heads are port registers in both modes, through SI. Their clock
       arrives 17.2 ps before to 5.7 ps after the mean, against 35.45 ps in
       ``func`` and 250 ps in shift.
     - None needed.
     - Sign-off clocks, ``port_skew``
     - passed
   * - R4-G
     - low
     - The layout flow leaves ``scan_en`` free, so its final report times
       ``scan_in[k]`` through the AND gate to the head's D at 709 ps and
       reads -9.28 ps there (-10.88 ps on another path in top-r35). Sign-off
       holds D at 0 in ``func``.
     - None. The flow's own stage report and sign-off judge the layout.
     - Sign-off timing
     - noted
   * - R4-H
     - low
     - Two name patterns ``g_slice*`` also matched the head registers: the
       flat check's top register mean left them out (under 0.01 ps), and
       the slices' supply grid listed their cell (a grid warning).
     - Both patterns now match the slice instances alone.
     - Flat check; the top's floorplan log
     - fixed after top-r37
   * - R4-I
     - none
     - Equivalence holds ``scan_en`` at 0, so it sees the head at 0 only,
       and neither its SI and SE wiring nor the shift path.
     - None needed. The netlist checks below cover the shift side.
     - ``make equiv``, sign-off equiv; ``make scan-sim-top``,
       ``make check-scan-ports``
     - passed
   * - R4-J
     - none
     - Four-state reset simulation: the head has no reset and is unknown
       until the first edge, which the check's window starts after.
     - None needed.
     - ``make xcheck-sim``, RTL and netlist
     - passed
   * - R4-K
     - none
     - Random ``scan_in`` in the functional testbench reaches nothing that
       is observed, since the slice RTL never reads it and the head holds 0
       while ``scan_en`` is 0.
     - None needed.
     - Sign-off bench and coverage
     - passed
   * - R4-L
     - low
     - No sign-off mutant can land on the head register, since synthesis
       of the mutant model removes it (the slice RTL reads no scan input),
       and no port of the RTL would show one.
     - None. A change of the line in the netlist fails the scan port check
       (an OR, a dropped or inverted ``scan_en``) or the shift simulation
       (wiring, length).
     - ``make check-scan-ports``, ``make scan-sim-top``
     - argued
   * - R4-M
     - low
     - Slice outputs: candidates hold use at least 3.6 ps at SS, 6.1 ps at
       typical and 8.1 ps at FF, ``scan_out`` at least 30.2 ps at FF. Slice
       6's candidates use 296.7 ps of their 300 ps setup budget at SS
       (``out_cand[7]``, three buffers to level 3's capture register). That
       was already so in top-r36, and slice 6 got no output minimum delay.
     - None for this change. Slice 6's candidate setup margin is thin.
     - Flat check, group ``candidates``
     - passed, margin noted

Surviving mutants
-----------------

Three of the top's 30 drawn mutants survived the mutants run of release 1.0
(27 of 30, 20 of 20 in control logic): 2, 15 and 21. Mutant 2 inverts one bit
of a way's counter index in slice 2 (``s6_counter[14]``, bit 5); the ways run
now reads back the counter of a rule in every way of every slice, with each
index bit at 0 and at 1, and fails on it. Mutants 15 and 21 are equivalent at
the ports in every sequence that the interface specification allows, so no
test can kill them, and are argued below. Mutant 30 survived the earlier whole
run of top-r8 (28 of 30) and is argued below too. The counter memory clock
probes added with the review of the clock gating change now catch it, since a
stuck read enable clocks the memory in idle cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Mutant
     - Change
     - Why no port can differ
   * - 15
     - Slice 2's ``u_hash.s2_write`` loses its reset (``rtl/acl_slice_hash.sv``,
       the ``if (!rst_n)`` branch)
     - A core reset holds ``rst_n`` low for at least two ``clk`` edges, and the
       slice sees it through the reset synchronizer and one register, so also
       for two. The first edge loads ``s1_entry_write`` into ``s2_write``
       instead of clearing it, but clears ``s1_op_valid``, so the second edge
       loads 0. Both edges clear ``s3_enable`` and ``s3_write`` as the RTL
       does. The stale ``s2_write`` can only reload ``s3_row``, ``s3_key`` and
       ``s3_ext``, which are loaded again before any memory access or key uses
       them. A one-edge reset, which the specification forbids, would let an
       aborted write land whole, which the "done whole or dropped" rule still
       allows. The sweep run cuts an entry write of slice 2 by the shortest
       core reset at each stage. With the write in S1 at the slice's first
       reset edge, the mutant holds ``s2_write`` at 1 for one cycle and the
       second edge clears ``s3_write``, so the write is dropped and the command
       aborted, as in the RTL. On a copy of the RTL with the mutation every
       stage gives the same outcome, memory writes and results.
   * - 21
     - Slice 4's S1 clock gate takes ``scan_en`` inverted at its test pin
       (``rtl/acl_clock_gate.sv``, pin SE of
       ``g_slice[4].u_slice.u_s1_gate.u_icg``), so the gate passes every edge
       in functional mode
     - The gate clocks only the write fields ``s1_wr_kind``, ``s1_wr_row``,
       ``s1_wr_way`` and ``s1_wr_ext``, which both designs load alike at every
       edge with ``in_wr_en`` at 1. At the other edges the mutant loads the
       fields of level 2's broadcast register, which hold the last write sent
       up the spine, for example one to another slice. The write decode and the
       displacement write use the fields only with ``s1_op_valid``, which keeps
       its own register and reset. S2 copies the fields under its own gate
       beside a key, and S3 copies the upper bits, so the entry memories see
       other data on their write data pins while they read, with the write
       enable at 0. No memory is written, no read address changes and no port
       differs. In shift the mutant's gate follows ``in_wr_en``, which changes
       nothing in the RTL, whose chains are stitched in layout. The extra
       pulses cost clock power alone, and the interface specification defines
       no count that shows them. A probe of the gated clock inside the slice
       sees them, but the sign-off design check fails a testbench that reaches
       inside the design.
   * - 30 (caught since)
     - Counter group 2 reads memory 1 in every cycle
       (``rtl/acl_counter_group.sv``, ``k_reads[m] | o_reads[m]``)
     - The read address mux is unchanged, so every read that the RTL makes
       reads the same row. Read data reaches a memory write, the bypass or
       ``op_value`` only through a lane whose valid bit is set, and a valid
       lane selects memory 1 only if it read memory 1 at the previous edge,
       since the select and the valid bit are registered from the same start
       signal. The extra reads cost read power alone.

The whole sign-off run of the slice on the current RTL (slice-r6) catches 29 of
its 30 drawn mutants and 19 of its 20 in control logic. Mutant 8 (the clock
gate's test pin) was set aside by the sign-off rules and redrawn. Mutant 93 of
an earlier draw (``s1_valid`` stuck at 1) is now caught, since the entry memory
model counts reads and the bench checks that the reads match the keys driven.
The two survivors both change only ``u_bank.s3_valid``
(``rtl/acl_slice_bank.sv``):

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Mutant
     - Change
     - Why no port of the block can differ
   * - 28
     - ``s3_valid`` loses its reset (``rst_n`` stuck at 1 in its
       ``if (!rst_n)`` branch)
     - ``s3_valid`` drives only ``s4_valid`` and the enable of the S4 clock
       gate, and ``s4_valid`` only the enable of the S5 clock gate. Neither
       reaches a memory enable or a write, which ``s3_enable`` and ``s3_write``
       carry with their reset intact. A ``s3_valid`` left at 1 through a reset
       can only load ``s4_key``, ``s5_key`` and ``s5_entry`` in cycles that
       carry no key. The compare and select stages read those registers, and
       the spine captures a slice's candidates only at the edge that its own valid
       pipeline enables (the reduce stage's capture enable, from
       ``stage_valid``). In that cycle the registers
       hold the same key and entries in both designs, because the edges that
       carry a valid key load them in both.
   * - 100
     - ``s3_valid`` stuck at 1
     - The same argument: S4 and S5 then load at every edge, which changes
       the slice's candidate outputs only in cycles that the top ignores, and
       costs clock power alone.

Review of the key capture and counter clock gating changes
----------------------------------------------------------

Two RTL changes came from sign-off. The key input stage now takes ``key_data``
and ``key_meta`` at every edge into ``stage_key`` and ``stage_meta``, with no
enable and no select, and write data has its own register ``stage_wdata``
behind the write clock gate. ``stage_op`` selects the slot's data after the
registers. This removes the ``key_valid`` select from the key input ports,
whose timing failed. Each counter memory now gets its read clock and its write
clock through its own clock gate, opened by its read and write enables, with
``scan_en`` on the test pin. The macro's power counts every clock edge, and the
counter block failed IR drop.

Each case below was traced through the RTL against the interface specification
(sections Keys and results, Requests that meet, Resets and Test mode). Edges are
counted from the edge e that samples a key, or from the reset edges n and m of
the specification. Each new check was seen to fail on a copy of the RTL with a
deliberate fault, named in the last column. The testbench counts the clock
edges and writes of each counter memory at the pins of its register file
macro, which remains as an instance in the flat netlists, and finds the group
and memory from the instance name. The same checks therefore run on the RTL, on
the mutated copy and on the gate netlists.

.. list-table::
   :header-rows: 1
   :widths: 10 36 8 46

   * - Case
     - What the RTL does
     - Finding
     - Covered by
   * - First key after a reset
     - ``stage_valid`` and ``stage_op`` are cleared at edges n+2 to m+1. The
       key at n+1 enters stage 1 and is cleared at n+2. At m+2 the key
       registers load the new key as at every edge, so nothing from before
       the reset can reach the first key, and ``stage_valid`` loads 1. The
       result is registered at m+18. ``hresetn`` reaches none of these
       registers.
     - fine
     - Run resets, existing: the key at m+2 of a reset in full-rate traffic,
       checked by the scoreboard and the "first key accepted" check. New: six
       resets of 2, 3 and 11 edges in which the key of a rule of another
       group fills the ports from n-2 to m+1, as idle data or as ignored keys.
       The first key's result and both counters are checked exactly. Fault:
       key registers held for one edge after the reset.
   * - Writes taking a slot
     - While ``wr_pending`` is 1, ``stage_wdata`` and the write fields load at
       every edge. The first edge t without a key sets ``stage_op``, so
       stage 1 shows ``stage_wdata`` in that cycle, and the key at t+1 sees
       its own ``stage_key`` again. ``wr_pending`` falls after t and the write
       registers hold. A waiting write only reloads the same data.
     - fine
     - Runs gating and errors, existing: mask, entry and displacement writes
       between alternating keys and idle slots, and a write behind 600 keys.
       New in gating: an entry write waits 30 cycles behind full-rate keys and
       then gets one free slot. The counters of a kept rule and of the new
       rule must show that every key before the slot saw the old entry and
       every key after it the new one. Fault: the key after a write slot
       carries the write data (runs resets, errors and sweep miss it).
   * - Counter updates with the read clock stopped
     - A hit reads its memory at e+15 and writes it at e+17, and each gate
       opens only at that edge. A second hit on the same counter after a gap
       of 0 takes lane K's write-data register, after 1 it reads at the write
       edge (the macro returns X) and takes the write stage, and after 2 or
       more it reads the memory. In the cycles between, both clocks of the
       memory stay low and its read data holds, which no lane selects. Idle
       cycles and misses look alike to the counters. A hit on another counter
       of the memory at the write edge reads its own row.
     - fine
     - Run counters, new: seven hits on A and B of one memory with gaps of 0
       to 3 idle cycles or misses. Both counters are exact, the memory clocks
       7 reads and 7 writes in each trial, and hits on one counter arrive 1, 2
       and 3 or more cycles apart, which selects each of the three bases. Run
       races, existing: random hit and miss patterns. Faults: read clock free
       running (only the clock count sees it), write gate opened by the read
       enable, K write-stage bypass removed.
   * - Counter clear against a live update
     - With A hit in every cycle the command merges with a key. Lane O's read
       opens the read clock through the same enable, returns every count
       before the key, and writes back only the merged key's increment. The
       next key on A takes lane O's write-data register, or after one miss its
       write stage.
     - fine
     - Run counters, existing: read-and-clears of B while B hits every cycle.
       New: three read-and-clears and one read of A under hits with gaps of 0
       to 3 misses. The cleared counts plus the final value equal the hits,
       and the hits must still be arriving at the last command, which makes
       every command at a gap of 0 merge with a key. Faults: lane O's read
       left off the memory's enable, a clear that adds to the old value, merge
       disabled.
   * - Scan shift
     - ``scan_en`` holds both gates of every memory open. ``scan_mode`` holds
       every write enable at 0, so the clocked write port writes nothing.
       Reads may run and change nothing. ``scan_en`` falls while ``clk`` is
       low, and from the next edge the enables gate the clocks again. In the
       netlists the shift moves every flip-flop of both clock domains along
       its chain, the slices' mask and displacement registers included.
       ``scan_mode`` does not reach the slices, whose shifted write registers
       can also write their entry memories. To return to function you must
       assert ``rst_n`` while ``scan_mode`` is still 1, long enough for the
       reset synchronizer, apply a fabric reset and write the slices'
       configuration again.
     - fine
     - Run errors: 42 edges with ``scan_en`` and ``scan_mode`` at 1 and keys
       on the ports, whose results are not checked. Every memory clocks both
       ports at every edge and no macro write is made. After both resets no
       memory clocks in 20 idle cycles and the counter that the keys hit
       reads back unchanged. Hits after the shift are not checked, because
       the slices are not configured again. Faults: write gate test pin tied
       low, write enable without ``scan_mode``, read gate test pin tied high.

No case showed a fault in the two changes. The scan shift case showed a
weakness of the slice, outside them: ``scan_mode`` does not reach the slices, and
a slice's S3 write registers (``s3_enable``, ``s3_write``) drive its entry
memories' write enables directly, so a shift that moves those registers can
write the entry memories. This was traced through the RTL and not simulated,
since the gate simulation of the top takes the slices as RTL. It is listed open,
and a fix needs a change of the signed-off slice. The testbench cannot see the
following, which sign-off must cover:

* The read enable now also feeds a clock gate enable, which is timed against
  the clock at the gate, ahead of the macro pin. Its path starts at the stage-15
  winner and runs through the command and side register compares.
* The 368 key and metadata flip-flops take a clock edge in every cycle, idle or
  not. The select after stage 1 adds a 320-bit multiplexer driven by
  ``stage_op`` ahead of the level-0 broadcast register.
* The register file simulation model still assumes one net for both clocks. In
  a timed simulation a read of the row written at the same edge can return old
  or new data instead of X. No lane uses that read.

The counter memory clock probes also change the argument for mutant 30 above.
A memory whose read enable is stuck on now clocks in idle cycles, which fails
the errors run.


Review of the write take and the slice scan write
-------------------------------------------------

Two more RTL changes came from sign-off and the review above. The input stage
now decides a write's take from its own registered state, and the management
unit sees the take one cycle later through ``stage_op``, so ``key_valid`` drives
nothing beyond stage 1 (the whole run of top-r21 failed setup by 8.4 ps on the
path from ``key_valid`` to ``wr_pending``, 213 um away). Each slice's entry
memory wrapper now holds its write enable low while ``scan_en`` is 1. Each case
below was worked through the RTL against the interface specification, cycle by
cycle, with directed simulations of the changed and the frozen RTL. T is the
cycle in which ``wr_pending`` is 1 and ``key_valid`` is sampled 0.

.. list-table::
   :header-rows: 1
   :widths: 10 36 8 46

   * - Case
     - What the RTL does
     - Finding
     - Covered by
   * - First write after each reset
     - The take comes in the first cycle with ``wr_pending`` at 1 and no key.
       ``stage_op`` is 1 in the next cycle, and the way's three memories are
       written once with all parts new. After either reset ``stage_op`` and
       ``wr_pending`` are 0, so nothing from before the reset is taken. A
       command in the first ``hclk`` cycle after ``hresetn`` rises runs.
     - fine
     - Run handshake, new: a write behind full-rate keys with one free slot
       after a core reset, and one sent in the first fabric cycle after
       ``hresetn`` rises. The write ledger requires each completed entry write
       to write its way's three memories exactly once.
   * - A key in the cycle after a take
     - While keys arrive in every cycle the take waits. Slot T is taken and
       the key at T+1 is accepted. ``stage_op`` blocks a second take in T+1,
       when ``wr_pending`` is still 1. Keys before T see the old entry and
       keys after it the new one.
     - fine
     - Run handshake, new: lookups of the written entry on both sides of the
       slot and in the cycle after it, checked against the slot. Faults: take
       without the ``stage_op`` block (a way written 20 times for 10, caught
       on idle ports only, since a key in T+1 also blocks it), take without
       ``key_valid`` (25 wrong results).
   * - Back-to-back AHB writes
     - A ``CMD`` in the previous command's data phase and a staging write
       while busy get ERROR. A ``CMD`` written as soon as busy reads 0 runs.
     - fine
     - Run handshake, new: back-to-back commands on idle ports, also right
       after each reset.
   * - Core reset in mid-write
     - A reset up to T leaves the row old (aborted 1). A reset at T+1 clears
       ``stage_op``'s take before it is reported, and the broadcast register,
       so the write is dropped (aborted 1). From T+6 on the write lands whole.
       No row is ever torn.
     - fine
     - Run handshake, new: core and fabric resets 0 to 3 cycles after the
       slot. Runs resets and errors, existing: the reset sweeps around an entry
       write, now with the ledger after each trial.
   * - Write reported, then dropped by a core reset
     - Before the change below, done came at T+1 while a core reset at T+3 to
       T+5 (T+6 for slices 6 and 7) could still drop the write. The reset flag
       and the acknowledge then race to the fabric. In RTL the flag wins, but a
       flag synchronizer that resolves one cycle late lets busy fall with
       aborted at 0 for a write that never landed (shown with a one-flop
       slower flag synchronizer, in the frozen RTL as well).
     - fault, fixed
     - done for a write now waits eight cycles after the take, until the
       farthest slices have written, and a core reset before that clears it.
       The ledger checks each completed write after every reset trial.
   * - Fabric reset in mid-write
     - The command completes, busy stays 1 until it does, aborted is 0 and
       the row is new. The core side is untouched.
     - fine
     - Run resets, existing fabric reset sweep, with the ledger.
   * - Write registers in the cycle after a take
     - The write clock gate is still open in T+1, so ``stage_wdata`` and the
       fields load again with the same values at the edge that ends T+1. The
       level-0 broadcast register samples them at that edge, so nothing
       downstream sees the reload.
     - fine
     - Runs gating and handshake, existing.
   * - Scan shift with loaded write registers
     - ``scan_en`` holds each entry memory's write enable low, so a shift
       writes no memory (the frozen RTL made 15 writes over 6 edges). The
       top's slice write enables and the counter memories' write enables are
       held by ``scan_mode``.
     - fine
     - Shift bench: no entry memory write in 3,472 shift cycles on the slice
       netlist and on the top netlist, and on the slice RTL no write with
       ``scan_en`` raised while S3 holds a write. Faults: the slice-r3 netlist
       (12 memories written in shift), the slice RTL without the write hold
       (one write on each of 12 memories, also a case of ``make scan-sim-case``).
   * - Scan capture with loaded write registers
     - ``scan_mode`` does not reach the slices, so a capture edge whose
       shifted-in S3 state holds a write writes one row in each of up to four
       ways of a slice (12 writes), and a further capture edge can write again
       from the shifted-in S2 state.
     - specification fixed
     - The specification (Test mode) states it and why it is acceptable, and
       the integration notes add the return from test to the bring-up. The
       shift bench checks one capture write a way on the slice RTL.

The review also noted that ``stage_op`` now drives the long route to the
management unit beside the slot data select. Timing judges it (the path from
``stage_op`` to ``wr_pending`` is a register-to-register path of one cycle).

A second review took the two changes that followed: the slice's S1 key
register now loads at every edge, with the S1 clock gate left on the write
fields alone (the slice's layout failed setup by 3.9 ps at the gate's enable,
``in_valid | in_wr_en`` from the ports), and a write is reported eight cycles
after its take.

.. list-table::
   :header-rows: 1
   :widths: 10 36 8 46

   * - Case
     - What the RTL does
     - Finding
     - Covered by
   * - Keys, idle cycles with other data on ``in_key``, and writes of every
       kind in consecutive cycles
     - Nothing after S1 uses ``s1_key`` or the write fields without
       ``s1_valid`` or ``s1_op_valid``. A write's data is read from ``s1_key``
       only in that write's S1 cycle, and the write fields change only at an
       edge with ``in_wr_en`` at 1, so they hold until S2 has copied them.
     - fine
     - A lockstep simulation of the changed and the previous slice, three
       seeds of about 41,000 cycles with random resets: no mismatch in about
       17,900 keys a seed. Fault: the key register under the write gate
       (2,575 mismatches). The bench's runs, existing.
   * - Scan of the S1 key register
     - ``s1_key`` is an ungated scan flip-flop. ``in_wr_en`` is held low by
       ``scan_mode`` at the top, so capture starts no write.
     - fine
     - Shift bench on the slice netlist and RTL.
   * - Core reset from 2 cycles before a write's slot to 11 after it
     - The farthest slices (6 and 7) write at the eighth edge after the slot
       is sampled, the edge at which the report's last stage sets, so done
       follows the write by one cycle with none to spare. With 4 or 6 slices
       it comes one or two cycles later than needed. Each outcome is done with
       the write landed, or no done, aborted 1 and the write landed or not,
       also with the slower flag synchronizer and for mask and displacement
       writes. Counter commands write their memory at the edge of their
       acknowledge, so they have no such window.
     - fine
     - Directed reset sweeps with 8, 6 and 4 slices. The bench's write ledger
       after each reset trial. The count of eight is not derived from the
       pipeline, so a new stage on the write path must raise it.

Functional ECO: group 3 first in the action merge
-------------------------------------------------

After hand-off the admission stage asked that group 3, which holds the deny and
redirect rules, lead the merged action, so the merge order becomes 3, 0, 1, 2.
The change is carried in ``eco/`` as patches to the merge, the model, the
testbench and the specification, and is made on release 1.1's routed top by a
scripted ECO. Before the ECO script was written, the patches were reviewed by
working cases through a patched copy of the sources: all 16 values of
``res_hit`` with distinct actions (in a testbench of the merge alone, the
patched model and the patched testbench model), a side-by-side simulation of
the patched and the released top on the races, parity and resets runs, a
synthesis of both merges alone, and the timing of release 1.1's routed top at
SS.

.. list-table::
   :header-rows: 1
   :widths: 6 7 29 26 22 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - E-A
     - none
     - All 16 ``res_hit`` values with distinct non-zero actions and noise in
       the candidates that did not hit. The patched merge, model and
       testbench model agree on every value, and they differ from the release
       in exactly the 7 values 1001 to 1111, the ones with group 3 and
       another group.
     - None needed. The loop visits groups 2, 1, 0 and 3, and the last hit
       lands in the low lane.
     - ``+test=ties`` (its directed part sends all 16 patterns and fails on
       the released merge), the model test of the 16 patterns
     - passed
   * - E-B
     - none
     - A key that hits in the cycle of a counter read-and-clear or in the two
       before it. In the races run (seed 12), 218 such keys hit group 3 and
       another group. Side by side over 73,822 cycles every output but
       ``res_action`` matched the release, every counter read included.
     - None needed. The counter units take the reduction's result directly,
       and the merge feeds only the output register. Note that the counters
       run (seed 6) has no key with moved lanes near a clear, so only the
       races run covers this case.
     - ``+test=races``
     - passed
   * - E-C
     - none
     - A parity error with a hit, for all 16 values in the merge alone and in
       the parity run side by side (6 errored results with moved lanes).
     - None needed. A way that fails parity is dropped inside the slice
       before the reduction, and the merge only registers ``error``.
     - ``+test=parity``
     - passed
   * - E-D
     - low
     - The merge path at SS. Both merges synthesize alone to the same
       structure, 4 logic levels to every ``merge_action`` bit. In release 1.1
       the worst path into ``u_merge.merge_action`` has 151.9 ps of slack, and
       group 3's hit, the new latest start, reaches the merge with 158.2 ps.
       The ``res_action`` ports with their 320 ps output delay are among the
       top's tightest endpoints, and the merge registers sit beside the
       counter block, where global routing already overflows.
     - The ECO must leave ``u_output`` and its buffers in place, and repair
       the new cones on extracted wires.
     - ECO stage report at SS and FF; sign-off slack of the ECO's top
     - met in eco-r1 (merge registers +22.5 ps at SS, sign-off +2.681 ps);
       the flat check's port reference misses ``res_action`` by 11.1 ps,
       listed
   * - E-E
     - none
     - Scan. All 69 merge registers are scan flip-flops on a chain in release
       1.1. The ECO reconnects only their data pins, and its sweep keeps every
       sequential cell and every cell on a clock net.
     - None needed.
     - Scan shift simulation of the ECO's netlist, with the chain lengths of
       release 1.1
     - passed in eco-r1, same chains and order
   * - E-F
     - none
     - Reset and no hit. ``res_hit`` = 0000 gives 0 in all three models, and
       in the resets run side by side only the expected lanes differ.
     - None needed. The merge registers have no reset, and the output
       register loads zeros without ``valid`` or in core reset, as before.
     - ``+test=resets``
     - passed
   * - E-G
     - none
     - The full-slice vectors come from the release model. Generated again
       with the patched model they are the same, since they hold only misses
       and single-group hits.
     - None needed. The full-slice run cannot see the order.
     - ``+test=full_slice``
     - passed
   * - E-H
     - low
     - Documents. Only the specification states the merge order, in its
       ``res_action`` rows and example.
     - The patched specification states the new order, and the interface
       specification's section on the ECO tabulates both orders.
     - None (documentation)
     - fixed
   * - E-I
     - none
     - The patched testbench in Verilator, which sign-off uses, with every
       run of the bench.
     - None needed.
     - Sign-off bench of the ECO's configuration
     - passed in eco-r1 (16 of 16)
