Dipolog-ACL integration notes
=============================

Dipolog-ACL sits between the parser and the admission stage of one ingress
pipeline, and 16 copies serve a 12.8 Tb/s switch. It is a rectangle of about
452 x 786 um with two columns of four slices about a vertical spine. Keys enter
at the bottom edge under the spine, results leave at the top edge above it, and
the AHB port is on the west edge. The ports, registers and timing that you
integrate against are in the interface specification.


Hand-off views
--------------

The block will be handed over with the following views, built by the
repository's Makefile. None exist yet.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - GDS
     - Top level with the slices merged
   * - LEF
     - Abstract of ``acl_top``
   * - Liberty
     - Timing view of ``acl_top`` per corner
   * - Netlist
     - Routed Verilog netlist
   * - SPEF
     - Extracted parasitics per corner
   * - SDC
     - The block's constraint set, with the slice budget table


Clock and port budgets
----------------------

The ``clk`` pin is at the bottom-left corner of the block, at the clock tap
that the block shares with the parser. Drive it from that tap.

The budgets on ``key_*`` (285 ps input delay) and ``res_*`` (320 ps output
delay) count from the mean clock arrival at the block's registers, which is how
the sign-off timer measures them. The parser must launch ``key_*`` and the
admission stage must capture ``res_*`` from that tap, with an insertion
delay that matches the block's mean arrival within the skew budget. The table
gives the mean over the top level's 8,288 ``clk`` registers, taken from the
``clk`` pin in the flat timing of the routed layout of record (top-r8 over
slice-r3, ``make flat-timing``), without derates. The slices' own registers
arrive at 0.51 to 0.54 ns at SS, which the top's budgets do not count.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Corner
     - Mean ``clk`` arrival at the block's registers (ns)
   * - SS, 0.63 V, 100 C
     - 0.491
   * - FF (fast corner)
     - 0.393

``hclk`` is asynchronous to ``clk``. Its pin and the AHB pins are on the west
edge at the channel between levels 1 and 2, with 1.0 ns input and output delay.


Resets
------

``rst_n`` may be asserted and released at any time, without regard to ``clk``,
but it must stay low for at least two rising edges of ``clk``. ``hresetn`` must
be asserted and released on ``hclk`` edges, as AHB requires. At power-up assert
both resets together for at least 10 ``hclk`` cycles, with both clocks running.
Keys sent in the cycles around a core reset are ignored as the interface
specification states, so the parser must not rely on their results.


Software bring-up
-----------------

Masks, displacement tables, entries and counters hold unknown values after
power-up, and a core reset keeps whatever they hold. Before you send traffic:

#. For every slice, write the mask, all 64 displacement words and all 1,024
   ways, with an all-zero entry in every way that holds no rule.
#. Read and clear every counter, 512 per group and 2,048 in all, with
   ``READ_CLEAR_COUNTER``.
#. Run ``CLEAR_PARITY``.

Poll ``STATUS`` until busy reads 0 after each command, and check that aborted
is 0. Write commands need cycles without a key, so send no keys during
bring-up or leave gaps between them.
