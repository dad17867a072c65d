Dipolog-ACL interface
=====================

Dipolog-ACL looks up every key from the parser in ``NUM_SLICES`` tuple slices
and hands the admission stage one merged 64-bit action exactly 17 cycles later,
at one key per cycle of the core clock ``clk``. Each slice applies its own mask
to the key, hashes the masked key to one of 256 buckets, reads the four ways of
that bucket and returns the best hit for each of four rule groups. The top level
keeps the best candidate of each group over all slices, merges the group winners
into two action lanes and counts packets and bytes for every winning rule.
Software programs masks, displacement tables and entries, and reads and clears
the counters, through a 32-bit AHB-Lite port on the fabric clock ``hclk``.

This document describes what you see at the ports of ``acl_top`` and
``acl_slice``. The Python package ``aclmodel`` (in ``model/``) follows the same
rules and serves as the testbench's reference model.


Top-level ports
---------------

``acl_top`` has the parameter ``NUM_SLICES`` (8, or 4 or 6). Inputs are sampled
and outputs change on the rising edge of the clock named in the table.

.. list-table::
   :header-rows: 1
   :widths: 22 8 6 8 56

   * - Port
     - Width
     - Dir
     - Clock
     - Description
   * - ``clk``
     - 1
     - in
     -
     - Core clock, 709 ps
   * - ``rst_n``
     - 1
     - in
     - async
     - Core reset, active low (see Resets)
   * - ``hclk``
     - 1
     - in
     -
     - Fabric clock, 2.0 ns, asynchronous to ``clk``
   * - ``hresetn``
     - 1
     - in
     - hclk
     - Fabric reset, active low, synchronous
   * - ``key_valid``
     - 1
     - in
     - clk
     - A key is present. There is no back-pressure.
   * - ``key_data``
     - 320
     - in
     - clk
     - Lookup key
   * - ``key_meta``
     - 48
     - in
     - clk
     - [47:16] sequence tag, [15:0] packet length in bytes
   * - ``res_valid``
     - 1
     - out
     - clk
     - Result of the key sampled 17 cycles earlier
   * - ``res_action``
     - 64
     - out
     - clk
     - Merged action, two lanes of 32 bits
   * - ``res_hit``
     - 4
     - out
     - clk
     - Bit g is set when group g had a winner
   * - ``res_tag``
     - 32
     - out
     - clk
     - Sequence tag of the key
   * - ``res_error``
     - 1
     - out
     - clk
     - A way read for this key failed parity
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     -
     - in
     - hclk
     - AHB-Lite subordinate inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     -
     - out
     - hclk
     - AHB-Lite subordinate outputs
   * - ``scan_en``
     - 1
     - in
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - 1
     - in
     -
     - Static test mode, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - 10 each
     - in, out
     -
     - Scan chains (see Test mode)


Keys and results
----------------

A key is sampled at a rising edge of ``clk`` at which ``key_valid`` is 1. If it
is sampled at edge e, its result is registered at edge e+16, so ``res_valid`` is
1 with that result in the cycle that follows edge e+16. A key on the ports in
cycle c therefore has its result on ``res_*`` in cycle c+17. Results come out in key
order, one for each accepted key, whatever the key rate. Every key is accepted
except in the cycles around a core reset given under Resets. ``key_data`` and
``key_meta`` are ignored while ``key_valid`` is 0.

``res_action``, ``res_hit``, ``res_tag`` and ``res_error`` are 0 in every cycle
in which ``res_valid`` is 0.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Output
     - Value for a key
   * - ``res_hit[g]``
     - 1 when some slice had a hit in group g (g = 0 to 3)
   * - ``res_action[31:0]``
     - Action of the winner of the first group, in the order 3, 0, 1, 2, whose
       ``res_hit`` bit is set, or 0 when no group hit
   * - ``res_action[63:32]``
     - Action of the winner of the next group in that order whose ``res_hit``
       bit is set, or 0 when fewer than two groups hit
   * - ``res_tag``
     - ``key_meta[47:16]`` of the key
   * - ``res_error``
     - OR of the parity-fail flags of every way that every slice read for this
       key

For example ``res_hit`` = 1010 (binary) gives the action of group 3 in the low
lane and that of group 1 in the high lane, while ``res_hit`` = 0011 gives group 0
in the low lane and group 1 in the high lane. A lane of a group whose winner has
action 0 is 0 as well, so use ``res_hit`` to tell a miss from an action of 0.


Lookup
------

Masked key and hashes
~~~~~~~~~~~~~~~~~~~~~

Each slice k holds a 320-bit mask. The masked key is ``key_data`` AND the mask.
Two 8-bit hashes of the masked key select the bucket::

   h1[i] = XOR over b = 0..319 of (masked_key[b] AND R[0][i][b])
   h2[i] = XOR over b = 0..319 of (masked_key[b] AND R[1][i][b])
   bucket = h1 XOR D[h2]

D is the slice's displacement table of 256 entries of 8 bits. Both hashes are
linear, so a masked key of 0 always gives h1 = h2 = 0 and the bucket D[0].

The 16 row vectors R[h][i] (h = 0 for h1 and 1 for h2, i = 0 to 7) are the same
in every slice. They are drawn from the splitmix64 generator with a 64-bit state
s that starts at 0, all arithmetic modulo 2^64::

   s = s + 0x9E3779B97F4A7C15
   z = s
   z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9
   z = (z ^ (z >> 27)) * 0x94D049BB133111EB
   output = z ^ (z >> 31)

Outputs are numbered from 0 in the order drawn. Bits [64w+63:64w] of R[h][i]
are output 40h + 5i + w (w = 0 to 4), so R[0][0] holds outputs 0 to 4 with
output 0 in its low 64 bits, and R[1][7] holds outputs 75 to 79. The following
values are printed by the reference model, and you can use them to check a
hash implementation.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Quantity
     - Value
   * - R[0][0] bits 63:0 (output 0)
     - 0xE220A8397B1DCDAF
   * - R[0][0] bits 127:64 (output 1)
     - 0x6E789E6AA1B965F4
   * - R[0][1] bits 63:0 (output 5)
     - 0x53CB9F0C747EA2EA
   * - R[0][7] bits 319:256 (output 39)
     - 0x4FA9FA7324851729
   * - R[1][0] bits 63:0 (output 40)
     - 0x84EB4454A792922A
   * - R[1][7] bits 319:256 (output 79)
     - 0x6A27FF807441BCD2
   * - h1, h2 of masked key 1 (bit 0 alone)
     - 0xFD, 0xBE
   * - h1, h2 of masked key 2^319 (bit 319 alone)
     - 0x7E, 0x6D
   * - h1, h2 of masked key 2^320 - 1 (all ones)
     - 0x69, 0xF2
   * - h1, h2 of masked key P, where P is the hex digits 0123456789ABCDEF
       repeated five times
     - 0x54, 0x37
   * - h1, h2 of P AND (2^160 - 1)
     - 0x29, 0xAE

Entries
~~~~~~~

Each slice holds 256 buckets of four ways. An entry is 384 bits.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Notes
   * - 319:0
     - key
     - Stored as written. Software writes the key already masked, because an
       entry with a 1 outside its slice's mask never hits.
   * - 351:320
     - action
     -
   * - 363:352
     - priority
     - Larger wins
   * - 365:364
     - group
     - Rule group 0 to 3
   * - 374:366
     - counter index
     - Counter 0 to 511 of the entry's group
   * - 375
     - valid
     -
   * - 383:376
     - parity
     - Bit 376+i is the XOR of bits 47i+46 to 47i (i = 0 to 7), which makes each
       47-bit group and its parity bit even

The top computes the parity of every entry it writes. An all-zero entry is
therefore an empty way with good parity.

Hits and ties in a slice
~~~~~~~~~~~~~~~~~~~~~~~~

A way hits when its valid bit is 1, its eight parity bits are correct and its
key equals the masked key. For each group g the slice's candidate is the hitting
way whose group field is g and whose priority is highest. When two such ways
have the same priority the lower way number wins. A hit with priority 0 is still
a hit.

Parity is checked on all four ways read, whatever their valid bits. A way with
bad parity never hits, and its flag is set in the slice's output. The other ways
of the bucket still hit as usual.

Reduction over slices
~~~~~~~~~~~~~~~~~~~~~

For each group the winner is the slice candidate with the highest priority. On
equal priority the lowest slice index wins. With ``NUM_SLICES`` of 4 or 6 only
slices 0 to ``NUM_SLICES`` - 1 take part, and the latency is still 17 cycles.


Counters
--------

The top keeps 512 counters for each group. Each is a 64-bit word.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 63:40
     - packets, modulo 2^24
   * - 39:0
     - bytes, modulo 2^40

For every key that gives a result, and for every group g with a winner, counter
``counter index`` of group g (taken from the winning entry) gains one packet and
``key_meta[15:0]`` bytes. The two fields wrap separately, so a byte overflow
never carries into the packet count. A key adds to at most one counter per group,
and counter c of group 0 and counter c of group 1 are different counters.
Counters are unknown after power-up until software clears them.


Management port
---------------

The management port is an AHB-Lite subordinate on ``hclk``. It takes a
transfer when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are all 1
(NONSEQ or SEQ). IDLE and BUSY transfers get OKAY and have no effect. Registers
are 32-bit words decoded from ``ahb_haddr[11:2]``. A read returns the whole
addressed word on ``ahb_hrdata`` whatever ``ahb_hsize`` is. A read returns the
values that the registers hold after the ``hclk`` edge that ends its address
phase, so a read in the transfer right after a write sees the written value,
and a ``STATUS`` read right after a command write sees busy = 1.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 14 8 60

   * - Address
     - Name
     - Access
     - Content
   * - 0x000 + 4i, i = 0 to 9
     - ``MASK_i``
     - RW
     - Mask staging bits 32i+31 to 32i. ``MASK_0`` is also the data of a
       displacement word write.
   * - 0x040 + 4i, i = 0 to 9
     - ``ENTRY_i``
     - RW
     - Entry staging, key bits 32i+31 to 32i
   * - 0x068
     - ``ENTRY_10``
     - RW
     - Action
   * - 0x06C
     - ``ENTRY_11``
     - RW
     - [11:0] priority, [13:12] group, [22:14] counter index, [23] valid,
       [31:24] read back as written and not used
   * - 0x080
     - ``CMD``
     - RW
     - A write starts a command. A read returns the last value written with
       OKAY.
   * - 0x084
     - ``STATUS``
     - RO
     - [0] busy, [1] aborted, [2] core_in_reset, [8+k] sticky parity error of
       slice k (k below ``NUM_SLICES``), other bits 0
   * - 0x088
     - ``CNT_LO``
     - RO
     - Bits 31:0 of the counter word of the last counter command
   * - 0x08C
     - ``CNT_HI``
     - RO
     - Bits 63:32 of that word ([63:40] packets, [39:32] bytes 39:32)

Every other address reads 0 and ignores writes.

Staging registers keep their values across commands, so you only rewrite the
words that change. Because ``MASK_0`` also carries displacement data, write all
ten mask words before every ``WRITE_MASK``.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - ``CMD`` bits
     - Field
     - Use
   * - 2:0
     - op
     - Operation, below
   * - 3
     - parity_invert
     - ``WRITE_ENTRY`` stores parity bit 376 inverted (for testing parity
       errors)
   * - 6:4
     - slice
     - Target slice of a write
   * - 15:8
     - row
     - Bucket of ``WRITE_ENTRY``, displacement word index in [5:0] of
       ``WRITE_DISP``
   * - 17:16
     - way
     - Way of ``WRITE_ENTRY``
   * - 19:18
     - group
     - Group of a counter command
   * - 28:20
     - counter index
     - Counter of a counter command
   * - 31:29
     - reserved
     - Write 0

.. list-table::
   :header-rows: 1
   :widths: 6 24 70

   * - op
     - Name
     - Effect
   * - 0
     - none
     - Nothing starts. Busy and aborted keep their values.
   * - 1
     - ``WRITE_MASK``
     - The mask of the slice becomes ``MASK_9`` .. ``MASK_0``
   * - 2
     - ``WRITE_ENTRY``
     - Way ``way`` of bucket ``row`` of the slice becomes the staged entry,
       with parity computed by the top
   * - 3
     - ``WRITE_DISP``
     - D[4n+i] of the slice becomes ``MASK_0[8i+7:8i]`` for i = 0 to 3, where
       n is ``row[5:0]``
   * - 4
     - ``READ_COUNTER``
     - ``CNT_HI``, ``CNT_LO`` receive the counter word
   * - 5
     - ``READ_CLEAR_COUNTER``
     - ``CNT_HI``, ``CNT_LO`` receive the counter word, and the counter is
       cleared in the same step, so no count falls between the read and the
       clear
   * - 6
     - ``CLEAR_PARITY``
     - Clears the sticky parity flags of every slice
   * - 7
     - none
     - As op 0

A write command whose slice is ``NUM_SLICES`` or above runs and completes but
changes nothing. ``CNT_LO`` and ``CNT_HI`` are loaded only by counter
commands, and an aborted one may or may not have loaded them.

Responses
~~~~~~~~~

The port inserts no wait states. ``ahb_hreadyout`` is low only in the first
cycle of an ERROR response, which takes two cycles (``ahb_hreadyout`` 0 and
``ahb_hresp`` 1, then ``ahb_hreadyout`` 1 and ``ahb_hresp`` 1). A transfer that
gets ERROR has no effect.

.. list-table::
   :header-rows: 1
   :widths: 45 12 43

   * - Transfer
     - Response
     - Effect
   * - Write with ``ahb_hsize`` other than 010 (word), any address
     - ERROR
     - None
   * - Write to ``MASK_i``, ``ENTRY_i`` or ``CMD`` while busy = 1 or
       core_in_reset = 1
     - ERROR
     - None
   * - Write to ``MASK_i``, ``ENTRY_i`` or ``CMD`` otherwise
     - OKAY
     - Register written, a command started for op 1 to 6
   * - Write to ``STATUS``, ``CNT_LO``, ``CNT_HI`` or an unused address
     - OKAY
     - None
   * - Any read
     - OKAY
     - None

Command lifecycle
~~~~~~~~~~~~~~~~~

#. You write the staging registers while busy is 0.
#. You write ``CMD`` with op 1 to 6. The write gets OKAY, and at the end of its
   data phase busy becomes 1 and aborted 0. The command and its staged data are
   then passed to the core, which takes them in one step.
#. The core runs the command. A mask, entry or displacement write waits for a
   cycle in which ``key_valid`` is sampled 0 and travels up the pipeline in
   that key slot, so it does not complete while keys arrive in every cycle.
   The management unit learns of the take one cycle after the slot, from the
   input stage's register, and the write is taken exactly once. The write is
   reported once the farthest slices have written their entry memories (see
   Write completion), so that a core reset can no longer drop a reported
   write. A counter command runs at its group's counter unit in the first
   cycle in which the group's winner misses, uses another counter memory or
   names the same counter, and otherwise after four cycles (see Requests that
   meet). ``CLEAR_PARITY`` runs at once.
#. The core reports completion. For a counter command ``CNT_LO`` and ``CNT_HI``
   are loaded first. Busy then becomes 0.
#. You poll ``STATUS`` until busy reads 0. A counter word is valid when busy is
   0 and aborted is 0, and no fabric reset came while core_in_reset read 1.

The time from the ``CMD`` write to busy falling is not fixed, because the
request and the acknowledge each pass through two-flip-flop synchronizers and a
write waits for a free key slot. Polling ``STATUS`` never waits on the core.

Write completion
~~~~~~~~~~~~~~~~

Let edge e be the edge at which the input stage takes a write, in a slot whose
``key_valid`` is sampled 0. The write then climbs the spine one level per
cycle, and the two slices of level j (slices 2j and 2j+1) pass it through their
own write registers to the entry memories. The table gives the edge at which
each register loads the write.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Register
     - Level j
     - Level 3 (slices 6 and 7)
   * - Key input register (stage 1), which takes the write
     - e
     - e
   * - Broadcast register of level j, with the write enables of its slices
     - e+1+j
     - e+4
   * - Slice input register (S1)
     - e+2+j
     - e+5
   * - Slice hash register (S2), which carries the write fields
     - e+3+j
     - e+6
   * - Slice memory input register (S3), driving the way's address, data and
       write enable
     - e+4+j
     - e+7
   * - Entry memories of the way, written
     - e+5+j
     - e+8
   * - Management unit, last of its eight landing registers (the first loads at
       e+1, when it sees the take)
     - e+8
     - e+8

The management unit therefore reports the write in the cycle after edge e+8,
the edge at which slices 6 and 7 write their entry memories, and raises its
acknowledge at edge e+9. For an entry write to slice 6 or 7 with
``NUM_SLICES`` of 8 this leaves no margin. Every other write has landed before
it is reported. An entry write at level j lands 3 - j cycles earlier, and a mask
or displacement word is loaded at edge e+3+j. With ``NUM_SLICES`` of 4 or 6 the
count stays at eight, so the report comes one or two cycles after the farthest
entry write.

A core reset cuts a write according to edge n as defined under Resets. The
slice's reset reaches its write registers at edge n+3, and the entry memories
still capture at the edge that clears S3.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Write at level j
     - Dropped when n is
     - Lands whole when n is
   * - Entry write
     - e+1+j or earlier
     - e+2+j or later
   * - Entry write to slice 6 or 7
     - e+4 or earlier
     - e+5 or later
   * - Mask or displacement word
     - e+j-1 or earlier
     - e+j or later

The command ends with aborted at 0 only when n is e+8 or later and no fabric
reset arrives while core_in_reset reads 1. The reset's flag usually reaches the
management port before the acknowledge, so a write that has landed, and even
one that was reported, can still end with aborted at 1.


Requests that meet
------------------

The table gives the outcome wherever two requests meet on one address or
resource. "Before" and "after" are in the order of ``key_valid`` samples. The
window of a command runs from its ``CMD`` write to busy falling.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Entry write and lookups of the same bucket
     - The write takes one key slot. Keys sampled before that slot read the old
       entry and keys after it the new one. A key never sees part of an entry,
       because the three memories of a way are written in one cycle. Which slot
       the write takes within the command's window is free.
   * - Mask or displacement write and keys in flight
     - As for an entry write. Keys before the slot use the old mask or table
       and keys after it the new one, in every stage.
   * - Keys in consecutive cycles whose winners name the same counter
     - Every key is counted once, at any key rate.
   * - Counter command and hits on the same counter
     - No count is lost or counted twice. The returned word includes every key
       counted before the command and none after. A clear removes exactly the
       counts it returns. Which keys whose results come out within the window
       fall before the command is free.
   * - Counter command and hits on other counters of the same memory
     - The command waits. After four such cycles it takes the memory in the
       first cycle in which the group holds no set-aside increment, or holds
       one of the command's own counter, and the increment of that cycle's key
       is set aside. A group holds one set-aside increment at a time and adds
       it with the next key or command that names its counter, or in the first
       cycle whose key leaves its memory free. Every key is still counted and
       no result is delayed. A command therefore runs no later than the fifth
       cycle after it reaches its group or the cycle after the first key that
       names the held counter, whichever is later. Under round robin over N
       counters of one memory, at any key rate, that is within max(5, N + 1) cycles.
       The one case that never lets a command run is traffic in which, from
       the command on, every key's winner in the group uses the memory of the
       held increment and of the command and names neither counter: the
       memory's single read port then serves each cycle's key, and the group
       has no room to set that key's increment aside.
   * - Counter clear and updates of other counters of the same group in the
       same cycles
     - Each counter ends with exactly its own counts. A clear is never undone
       by a later key's update.
   * - Two commands back to back
     - The second ``CMD`` write gets ERROR while busy is 1 and has no effect.
       Write it again once busy reads 0.
   * - Staging write while a command runs
     - ERROR and no effect. The staged data of a command in flight never
       changes.
   * - ``CLEAR_PARITY`` and keys that find parity errors
     - A key whose result comes out after the ``CMD`` write, or that is sampled
       before busy falls, may set its slice's flag again, also after busy has
       fallen. A key sampled after busy falls sets it again.
   * - Command and a fabric reset
     - The command completes as it would without the reset. Busy stays 1 until
       it does.
   * - Command and a core reset
     - Busy falls and aborted becomes 1 (see Resets). The command may or may
       not have taken effect. An aborted ``READ_CLEAR_COUNTER`` may have
       cleared its counter, and ``CNT_LO`` and ``CNT_HI`` are then not valid. An
       entry write is never left torn: the way holds the old or the new entry.
       A command that ends with aborted at 0 has taken effect, even when a core
       reset follows at once, unless a fabric reset came while core_in_reset
       read 1, which clears aborted (see Both resets and power-up).
   * - Command written while core_in_reset is 1
     - ERROR and no effect
   * - Command written after ``clk`` edge n+2 of a core reset (see Resets)
       and before core_in_reset rises
     - OKAY, then the command ends aborted without taking effect
   * - ``CNT_LO`` or ``CNT_HI`` read while a command runs
     - Returns the word of the previous counter command until the new word is
       loaded, shortly before busy falls.


Parity errors
-------------

A way that fails parity never hits, sets ``res_error`` for the key that read
it, and sets its slice's sticky bit in ``STATUS`` (bit 8+k). The sticky bit shows
in every ``STATUS`` read whose address phase ends at or after the third
``hclk`` edge that follows the ``clk`` edge registering the key's result. It stays set
until ``CLEAR_PARITY`` runs or the core is reset. Keys that give no result set
nothing. To recover, you rewrite the entry. To test the path, you write an entry
with ``parity_invert`` = 1 and look up its key.


Resets
------

Core reset
~~~~~~~~~~

``rst_n`` may fall and rise at any time. Two plain flip-flops in the top
synchronize it, and every register then uses it as a synchronous reset. It must
stay low for at least two rising edges of ``clk``.

Let edge n be the first rising edge of ``clk`` at which the first synchronizer
flip-flop samples ``rst_n`` low, and edge m the first at which it samples
``rst_n`` high again.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Keys sampled at
     - Result
   * - Edges up to n - 16
     - Results as usual (registered at edges up to n)
   * - Edge n - 15
     - Result registered at edge n+1 and shown in the cycle after it
   * - Edges n - 14 to n + 1
     - No result
   * - Edges from n + 2 up to m + 1
     - Ignored
   * - Edge m + 2 and later
     - Accepted. The key at edge m+2 gives its result at edge m+18.

``res_valid`` is 0 from edge n+2 until the first new result arrives.

Keys whose results are registered at edge n or earlier are counted, set-aside
increments included (see Requests that meet). The reset may drop only the
increment of the key whose result is registered at edge n+1, and counts no
later key. Sticky parity flags are cleared.

A core reset alone keeps masks, displacement tables, entries and counters. A
write in flight when it starts is either done whole or dropped. It clears the
core's pipeline and its management unit, and it reaches the management port as
``STATUS.core_in_reset``:

* core_in_reset rises no later than the third ``hclk`` edge after ``clk`` edge
  n+2. In the ``hclk`` cycle after it rises, busy becomes 0 and aborted becomes
  1 if busy was 1.
* While core_in_reset is 1, every write to ``MASK_i``, ``ENTRY_i`` or ``CMD``
  gets ERROR.
* core_in_reset stays 1 until the core has left reset and has seen the flag,
  however short the reset. It falls no later than the third ``hclk`` edge after
  the fourth ``clk`` edge that follows both edge m and the rise of
  core_in_reset.
* A command written in the first cycle after core_in_reset reads 0 is taken and
  runs normally, unless another core reset has passed its edge n+2 by then.

Fabric reset
~~~~~~~~~~~~

``hresetn`` is a synchronous reset of the bus interface alone. While it is low,
``ahb_hreadyout`` is 1, ``ahb_hresp`` is 0 and no transfer is taken. A
transfer whose address phase is in the first cycle after ``hresetn`` rises is
taken normally. The staging registers, ``CMD``, busy, ``CNT_LO``, ``CNT_HI``,
the command in flight and, unless core_in_reset reads 1, aborted are kept: the command completes and busy
stays 1 until it does. The core side never sees a fabric reset, and keys and
results go on. A write whose data phase ends at an edge at which ``hresetn`` is
sampled low has no effect.

Both resets and power-up
~~~~~~~~~~~~~~~~~~~~~~~~

At power-up both resets must be low together for at least 10 ``hclk`` cycles,
with both clocks running. When ``hresetn`` is low while core_in_reset reads 1,
aborted is cleared as well, so a fabric reset during a core reset or in its tail
clears it. After power-up ``STATUS`` reads 0 once core_in_reset has fallen. The
staging registers and ``CMD`` read unknown values until written, and ``CNT_LO``
and ``CNT_HI`` until the first counter command. Masks, displacement tables,
entries and counters are unknown until software writes every one of them (the
integration notes give the bring-up sequence).


Test mode
---------

In functional mode ``scan_en`` and ``scan_mode`` are 0. With ``scan_en`` = 1 the
chains shift at up to 200 MHz on both clocks. ``scan_mode`` = 1 holds every
counter memory write enable and every slice write enable (``in_wr_en``) low,
so that scan capture never writes a counter memory.

Inside each slice, ``scan_en`` = 1 holds the entry memories' write enables low,
because the slice's write registers sit in its chains and a shift passes
arbitrary values through them. ``scan_mode`` does not reach the slices. Each
capture edge (``scan_en`` = 0) whose shifted-in state holds a write can
therefore write one row in each of up to four ways of every slice with pattern
data, and a further capture edge can write again from the shifted-in earlier
stages. This is acceptable because the tables are not kept through scan test.
The shift has already replaced every register of the block, so after a test
you must reset both clock domains and load every mask, displacement table and
entry again, as at power-up.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Chain
     - Contents, from ``scan_in`` to ``scan_out``
   * - k = 0 to 7
     - A head register in the top (``g_slice[k].scan_head``), slice k chain 0,
       slice k chain 1, then part of the top's ``clk`` flip-flops. The head
       register loads ``scan_in[k]`` while ``scan_en`` is 1 and holds 0 in
       functional mode. With ``NUM_SLICES`` below 8, chains of missing slices hold
       top flip-flops only.
   * - 8
     - The rest of the top's ``clk`` flip-flops
   * - 9
     - Every ``hclk`` flip-flop

In the RTL the slice chains are connected, ``scan_out[9:8]`` is 0 and the top's
own flip-flops are stitched into the chains during layout.


Slice ports
-----------

``acl_slice`` is hardened once and placed ``NUM_SLICES`` times. Its ports are
all sampled and driven on the rising edge of ``clk``. ``in_key`` is ignored in
a cycle with ``in_valid`` and ``in_wr_en`` both 0, and the write fields in a
cycle with ``in_wr_en`` at 0.

.. list-table::
   :header-rows: 1
   :widths: 18 8 6 68

   * - Port
     - Width
     - Dir
     - Description
   * - ``clk``
     - 1
     - in
     - Core clock
   * - ``rst_n``
     - 1
     - in
     - Synchronous reset, active low, registered in the top
   * - ``in_valid``
     - 1
     - in
     - A key is on ``in_key``
   * - ``in_key``
     - 320
     - in
     - The key, or entry bits 319:0, or the mask, or a displacement word in
       [31:0]
   * - ``in_wr_en``
     - 1
     - in
     - A write to this slice. Never 1 together with ``in_valid``.
   * - ``in_wr_kind``
     - 2
     - in
     - 0 entry, 1 mask, 2 displacement word, 3 reserved (no effect)
   * - ``in_wr_row``
     - 8
     - in
     - Bucket of an entry write, or the displacement word index in [5:0]
   * - ``in_wr_way``
     - 2
     - in
     - Way of an entry write
   * - ``in_wr_ext``
     - 64
     - in
     - Entry bits 383:320, parity included
   * - ``out_cand``
     - 220
     - out
     - Group candidates and parity flags, below
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable. While it is 1, no entry memory is written
   * - ``scan_in``, ``scan_out``
     - 2 each
     - in, out
     - Two chains. ``scan_out`` is 0 in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``out_cand`` bits
     - Content
   * - [54g+53]
     - hit of group g
   * - [54g+52:54g+41]
     - priority of the winner of group g
   * - [54g+40:54g+9]
     - action of the winner of group g
   * - [54g+8:54g]
     - counter index of the winner of group g
   * - [219:216]
     - bit 216+w is 1 when way w failed parity

A group without a hit has all 54 bits 0.

A key sampled with ``in_valid`` = 1 at edge t gives its ``out_cand`` at edge
t+7, valid for one cycle. In other cycles ``out_cand`` has no meaning and the
top ignores it. A mask or displacement write sampled at edge t loads the
register at edge t+1, so a key sampled at t-1 or earlier uses the old value and
a key at t+1 or later the new one. An entry write sampled at edge t writes the
way's three memories at edge t+3. A key sampled at t-1 or earlier reads the old
entry and a key at t+1 or later the new one. While ``rst_n`` is 0, keys and
writes are dropped.


Rule loader
-----------

The rule loader (``aclmodel.loader``) fills one slice from up to 1,024 rules
that share its mask. It chooses the displacement table and a bucket and way for
each rule:

#. Mask each rule's key and compute h1 and h2.
#. Group the rules by h2.
#. Take the groups in decreasing size, lower h2 first on equal size.
#. For each group try D[h2] = 0, 1, ... 255 and keep the first value for which
   every rule of the group fits a free way of its bucket h1 XOR D[h2]. Rules go
   into the lowest free ways.
#. If no value fits, the whole group is reported as unplaced, D[h2] stays 0 and
   the loader goes on with the next group.

Its result is the mask, 64 displacement words, the 1,024 way contents (an
all-zero entry in every free way) and the list of unplaced rules. You load a
slice by writing the mask, all displacement words and all 1,024 ways. Software
must place each unplaced rule elsewhere (another slice with a suitable mask) or
reject the rule set.

The loader does not always place a full tuple of 1,024 random rules. The
placement rate it reaches is given in the plan, section Rule placement.
