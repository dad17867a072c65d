top-r1 to top-r3: placing the top level
=======================================

The top was floorplanned with the slice abstract of the placed slice and placed
with ideal clocks. Timing is at SS with 5% derates and 21 ps uncertainty.

top-r1 missed by 300 ps. The worst ports were ``scan_out[0]`` and
``scan_in[6]``: the scan pins sat at the bottom of the spine, and the slice's
view still times its scan arcs in functional mode, so the far slices' chains
crossed the whole die. The scan pins were moved to the channels next to their
slices (``scan_in[k]`` below and ``scan_out[k]`` above slice k).

top-r2 then missed by 18 ps, with the 40 worst endpoints in the counter
read-modify-write: macro read data (240 ps with the 10% derate of a
typical-only view), the memory select and bypass, the 40-bit byte adder and the
write-data register. top-r3 added a 25 ps setup margin to placement repair and
took a new counter RTL at the same time, and met with +7.6 ps. The two changes
came together, so the gain can't be split between them.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS at SS (ps)
   * - top-r1
     - scan pins at the spine bottom
     - -300
   * - top-r2
     - scan pins beside their slices
     - -18
   * - top-r3
     - 25 ps repair margin, new counter RTL
     - +7.6

The next paths are the level reductions, at +33 to +50 ps. The clock tree,
routing, IR drop and the flat timing over both levels were not run.
