Slice constraint revision
=========================

The slice constraint set was revised once, from the first flat run of both
levels with extracted parasitics (top-r7 over slice-r2), and then frozen. Each
row is one port group of one slice instance in the flat netlist, timed by
``make flat-timing`` in functional mode at SS for setup and at FF for hold.
*Used* is the external delay that the top leaves the group, counted from the
mean clock arrival at the slice's registers: the latest arrival at an input
pin, or the time from an output pin to the spine's capture register. *Margin* is
the budget less the delay used. *Slack* is the flat slack through the group's
pins.

Before, every group had 400 ps. The key and write inputs of levels 1 to 3 used
up to 468 ps, while no output used more than 240 ps, so the revised set gives
the inputs 480 ps and the outputs 300 ps (``constraints/acl_slice.sdc``). The
slice was rebuilt with it (slice-r3, sign-off setup +1.7 ps at SS, hold
+11.2 ps at FF), and the top over it (top-r8). After the revision every setup
margin is positive. The one hold margin below zero, 2.7 ps on the key inputs
of slice 4, leaves 36.6 ps of flat hold slack; it is listed open.

Setup at SS (ps)
----------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Group
     - Budget before
     - Used before
     - Slack before
     - Budget after
     - Used after
     - Slack after
   * - ``g_slice[0].u_slice``
     - key
     - 400
     - 327.0
     - 218.9
     - 480
     - 366.9
     - 159.1
   * - ``g_slice[0].u_slice``
     - write
     - 400
     - 315.8
     - 193.4
     - 480
     - 403.6
     - 112.2
   * - ``g_slice[0].u_slice``
     - reset
     - 400
     - 204.2
     - 273.8
     - 480
     - 222.8
     - 321.8
   * - ``g_slice[0].u_slice``
     - candidates
     - 400
     - 150.7
     - 340.6
     - 300
     - 155.6
     - 322.5
   * - ``g_slice[1].u_slice``
     - key
     - 400
     - 321.9
     - 224.6
     - 480
     - 365.7
     - 157.3
   * - ``g_slice[1].u_slice``
     - write
     - 400
     - 285.1
     - 222.5
     - 480
     - 392.3
     - 124.2
   * - ``g_slice[1].u_slice``
     - reset
     - 400
     - 236.3
     - 243.6
     - 480
     - 184.7
     - 360.5
   * - ``g_slice[1].u_slice``
     - candidates
     - 400
     - 162.4
     - 353.4
     - 300
     - 164.8
     - 330.2
   * - ``g_slice[2].u_slice``
     - key
     - 400
     - 467.5
     - 75.2
     - 480
     - 443.9
     - 94.4
   * - ``g_slice[2].u_slice``
     - write
     - 400
     - 440.9
     - 86.9
     - 480
     - 431.0
     - 103.5
   * - ``g_slice[2].u_slice``
     - reset
     - 400
     - 224.5
     - 259.0
     - 480
     - 187.0
     - 356.2
   * - ``g_slice[2].u_slice``
     - candidates
     - 400
     - 122.1
     - 373.3
     - 300
     - 140.4
     - 329.3
   * - ``g_slice[3].u_slice``
     - key
     - 400
     - 457.7
     - 79.6
     - 480
     - 435.2
     - 103.6
   * - ``g_slice[3].u_slice``
     - write
     - 400
     - 436.6
     - 92.2
     - 480
     - 428.9
     - 105.2
   * - ``g_slice[3].u_slice``
     - reset
     - 400
     - 212.5
     - 270.2
     - 480
     - 206.7
     - 336.1
   * - ``g_slice[3].u_slice``
     - candidates
     - 400
     - 127.8
     - 377.3
     - 300
     - 162.1
     - 333.1
   * - ``g_slice[4].u_slice``
     - key
     - 400
     - 408.6
     - 112.9
     - 480
     - 438.4
     - 84.2
   * - ``g_slice[4].u_slice``
     - write
     - 400
     - 394.1
     - 113.2
     - 480
     - 424.1
     - 83.4
   * - ``g_slice[4].u_slice``
     - reset
     - 400
     - 184.7
     - 299.3
     - 480
     - 186.6
     - 357.9
   * - ``g_slice[4].u_slice``
     - candidates
     - 400
     - 144.1
     - 339.6
     - 300
     - 215.1
     - 272.3
   * - ``g_slice[5].u_slice``
     - key
     - 400
     - 410.1
     - 108.3
     - 480
     - 443.8
     - 90.3
   * - ``g_slice[5].u_slice``
     - write
     - 400
     - 389.1
     - 120.8
     - 480
     - 419.5
     - 88.1
   * - ``g_slice[5].u_slice``
     - reset
     - 400
     - 198.5
     - 283.3
     - 480
     - 198.6
     - 344.0
   * - ``g_slice[5].u_slice``
     - candidates
     - 400
     - 163.7
     - 357.1
     - 300
     - 228.0
     - 273.8
   * - ``g_slice[6].u_slice``
     - key
     - 400
     - 424.8
     - 91.1
     - 480
     - 452.4
     - 72.7
   * - ``g_slice[6].u_slice``
     - write
     - 400
     - 434.1
     - 69.2
     - 480
     - 426.2
     - 92.5
   * - ``g_slice[6].u_slice``
     - reset
     - 400
     - 203.7
     - 280.6
     - 480
     - 202.9
     - 336.5
   * - ``g_slice[6].u_slice``
     - candidates
     - 400
     - 240.4
     - 232.2
     - 300
     - 265.8
     - 194.7
   * - ``g_slice[7].u_slice``
     - key
     - 400
     - 426.8
     - 110.5
     - 480
     - 441.4
     - 87.4
   * - ``g_slice[7].u_slice``
     - write
     - 400
     - 425.4
     - 98.5
     - 480
     - 428.7
     - 95.1
   * - ``g_slice[7].u_slice``
     - reset
     - 400
     - 192.1
     - 293.0
     - 480
     - 212.5
     - 330.3
   * - ``g_slice[7].u_slice``
     - candidates
     - 400
     - 163.6
     - 339.1
     - 300
     - 219.7
     - 272.5

Hold at FF (ps)
---------------

The hold budget is 0 ps before and after: no input may reach the slice before
the mean clock arrival, and no output may change at the capture register before
it.

.. list-table::
   :header-rows: 1

   * - Instance
     - Group
     - Used before
     - Slack before
     - Used after
     - Slack after
   * - ``g_slice[0].u_slice``
     - key
     - 11.5
     - 76.9
     - 14.5
     - 73.7
   * - ``g_slice[0].u_slice``
     - write
     - 10.9
     - 84.0
     - 17.1
     - 85.5
   * - ``g_slice[0].u_slice``
     - reset
     - 19.2
     - 87.5
     - 24.1
     - 79.5
   * - ``g_slice[0].u_slice``
     - candidates
     - 24.0
     - 51.8
     - 12.7
     - 42.4
   * - ``g_slice[1].u_slice``
     - key
     - 9.8
     - 75.7
     - 12.5
     - 77.5
   * - ``g_slice[1].u_slice``
     - write
     - 11.0
     - 80.5
     - 17.8
     - 87.7
   * - ``g_slice[1].u_slice``
     - reset
     - 32.2
     - 100.6
     - 6.4
     - 61.1
   * - ``g_slice[1].u_slice``
     - candidates
     - 36.3
     - 59.4
     - 11.5
     - 44.2
   * - ``g_slice[2].u_slice``
     - key
     - 6.9
     - 65.9
     - 11.3
     - 71.8
   * - ``g_slice[2].u_slice``
     - write
     - 10.4
     - 74.3
     - 19.4
     - 88.0
   * - ``g_slice[2].u_slice``
     - reset
     - 27.3
     - 93.5
     - 10.3
     - 66.1
   * - ``g_slice[2].u_slice``
     - candidates
     - 10.8
     - 34.6
     - 6.6
     - 38.9
   * - ``g_slice[3].u_slice``
     - key
     - 6.9
     - 64.4
     - 11.2
     - 75.9
   * - ``g_slice[3].u_slice``
     - write
     - 3.2
     - 61.9
     - 20.6
     - 88.1
   * - ``g_slice[3].u_slice``
     - reset
     - 20.3
     - 86.2
     - 16.9
     - 73.0
   * - ``g_slice[3].u_slice``
     - candidates
     - 38.3
     - 58.2
     - 9.8
     - 46.4
   * - ``g_slice[4].u_slice``
     - key
     - 12.5
     - 58.3
     - -2.7
     - 36.6
   * - ``g_slice[4].u_slice``
     - write
     - 24.1
     - 71.3
     - 16.6
     - 65.9
   * - ``g_slice[4].u_slice``
     - reset
     - 8.6
     - 73.9
     - 8.9
     - 62.3
   * - ``g_slice[4].u_slice``
     - candidates
     - 19.4
     - 51.1
     - 7.8
     - 44.7
   * - ``g_slice[5].u_slice``
     - key
     - 19.2
     - 64.9
     - 4.7
     - 52.1
   * - ``g_slice[5].u_slice``
     - write
     - 28.9
     - 82.0
     - 16.3
     - 64.6
   * - ``g_slice[5].u_slice``
     - reset
     - 15.6
     - 81.6
     - 13.9
     - 68.2
   * - ``g_slice[5].u_slice``
     - candidates
     - 52.0
     - 73.4
     - 41.4
     - 70.0
   * - ``g_slice[6].u_slice``
     - key
     - 28.2
     - 85.7
     - 41.0
     - 95.8
   * - ``g_slice[6].u_slice``
     - write
     - 50.4
     - 116.0
     - 50.8
     - 114.1
   * - ``g_slice[6].u_slice``
     - reset
     - 18.1
     - 83.9
     - 11.1
     - 68.5
   * - ``g_slice[6].u_slice``
     - candidates
     - 28.7
     - 49.6
     - 9.9
     - 42.9
   * - ``g_slice[7].u_slice``
     - key
     - 25.3
     - 82.1
     - 63.0
     - 122.5
   * - ``g_slice[7].u_slice``
     - write
     - 42.5
     - 109.6
     - 64.8
     - 126.9
   * - ``g_slice[7].u_slice``
     - reset
     - 11.2
     - 77.0
     - 21.9
     - 77.7
   * - ``g_slice[7].u_slice``
     - candidates
     - 51.9
     - 72.9
     - 7.0
     - 42.1

The before figures come from ``make flat-timing flat-check`` on top-r7 with the
400 ps budget of the first set; the after figures from the same targets on
top-r8 and slice-r3. The shift mode has 1,000 ps on every port and left at least
500 ps of margin in both runs.
