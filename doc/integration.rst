Integration notes
=================

The tile is one master for all 16 positions on the die. It is fed from the
west by its compute neighbour, and the NoC link of the compute tiles north and
south of it crosses it through a station of its own. This section gives the
bus plan, the slice budgets and the share of the static drop that each level
takes.

Bus plan
--------

Rows are numbered 1 to 4 from north to south. The west column of slices holds
the even slices and the east column the odd ones, so ``u_slice2r`` and
``u_slice2r+1`` stand in row r + 1. Every slice has its link pins on
its west edge on M4. The figures below are planned from the outline estimate
(a 50 um strip, slices of about 105 x 93 um, channels of 12 um) and are
replaced by the tile's global route once it is placed.

.. list-table::
   :header-rows: 1

   * - link
     - width
     - stations
     - path and layers
   * - port request bus, one per port
     - 158
     - none
     - from the port buffer at its port's rows along the whole strip, M5 and
       M3, tapped by the crossbar register of each slice at its row
   * - merged response bus, one per port
     - 137
     - none
     - from the eight slice links to the port's arrival register, M5 and M7
   * - slice link, west column
     - 310
     - none
     - crossbar and arrival registers at the slice's row, straight east on M4
       into the slice's west pins
   * - slice link, east column
     - 310
     - none
     - from the strip east on M6 over the west slice of the same row, down in
       the middle channel to M4 and into the slice's west pins
   * - control (request vectors, grants, done counts, ticks, resets)
     - about 100
     - none
     - between the allocators in the middle of the strip and every row, M3
   * - ``pass_in`` to ``pass_out``
     - 520
     - one, the pass-through station
     - M7 over the east column, bit i at the same x on both edges; the 520
       station flops in the channel between rows 2 and 3, under their bits

No link has a feedthrough in a slice: every slice stays one master, and the
east column's links and the pass-through bus pass over the west column and the
channels on M6 and M7, which the slices never use.

Track use at each row boundary in the strip:

.. list-table::
   :header-rows: 1

   * - layer
     - pitch (um)
     - tracks in 50 um
     - 70% of the tracks
     - wires planned
   * - M3
     - 0.036
     - 1,388
     - 971
     - 104 (control)
   * - M5
     - 0.048
     - 1,041
     - 728
     - 632 (four request buses)
   * - M7
     - 0.064
     - 781
     - 546
     - 548 (four response buses), 2 over 70%, which move to M7 over the
       west column

The same count crosses each of the three row boundaries, because every port
bus serves all four rows. M3 keeps more than 90% of its tracks for the strip's
own cells. Over the west column M7 has 1,640 tracks per slice width, of which
the overflow of the response buses takes a few. Over the east column M7
carries the 520 bits of the pass-through bus, 32% of its 1,640 tracks. M6 over
each west slice carries the 310 wires of the east slice's link, 21% of the
1,450 tracks of a 93 um row.

Slice budgets
-------------

.. list-table::
   :header-rows: 1

   * - slice port
     - budget at the slice
     - met at the top by
   * - every link input
     - 555 ps input delay
     - the crossbar register of the slice's row and its wire, which has the
       other 523 ps after uncertainty
   * - every link output
     - 555 ps output delay
     - the arrival register of the row, likewise
   * - ``rst_n``
     - 555 ps input delay
     - the last flop of the reset pipeline, placed at the slice's row

The slice budgets start at half the period. They are rebudgeted from the
tile's extracted wires once the tile is routed.

Static drop
-----------

The 3% limit on each rail is shared as 2% for the top grid (M8 and M9 straps
and the via stacks down to the slices' M5 straps) and 1% inside the slice (M5
straps, M2 and M1 rails), since the drops of the levels add. Each level's
sign-off configuration holds its own share.
