Slice outline
=============

The slice outline is computed by the floorplan script from the synthesized
netlist, and the tile's die follows from it. The tile is s + 2a + c wide and
4b + 3c tall, where a x b is the slice, s = 50 um is the west strip and
c = 12 um is the channel. Its height is 1.5 times its width, so

   b = 0.375 s + 0.75 a - 0.375 c = 14.25 + 0.75 a   (um).

The slice core, which is the die less a margin of 1.08 um on each side, must
hold the cells, the taps and the macros at 52% utilization. The scan flops are
counted at their SDFHx1 size, because the floorplan swaps them in before any
placement.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells, synthesized
     - 4,124.2
   * - scan swap, 5,340 flops
     - 389.3
   * - macros, by their LEF outlines
     - 1,834.3
   * - taps, estimated at 2,680
     - 78.1
   * - total
     - 6,425.9
   * - core needed at 52%
     - 12,357.6

Solving (a - 2.16)(b - 2.16) = 12,357.6 um2 gives a = 121.71 um and
b = 105.53 um. The width is rounded up to a multiple of 0.432 um (sites and M5
tracks) and the height to the nearest multiple of 2.16 um (rows and M4 tracks),
so that a copy placed at any multiple of these keeps its pins on track.

.. list-table::
   :header-rows: 1

   * - outline
     - plan estimate (um)
     - from the first synthesis (um)
   * - slice
     - 104 x 93
     - 121.824 x 105.840
   * - slice core
     -
     - 119.664 x 103.680
   * - tile
     - 272 x 408
     - 305.648 x 459.360

The tile comes out 1.503 times as tall as wide. The slice is 17% wider and
14% taller than planned, because its cell area is 29% above the estimate.
Placement adds repair buffers to the cells, and the first placed slice stood
at 53% utilization by the measure of the floorplan check (cells, taps and
macros over the core). The tap estimate was 7% low: the taps stage placed
2,876.

The outline is recomputed at every synthesis until the RTL is frozen, and is
then fixed from the measured area. A later checkout of the RTL (4,069 um2 of
cells) gave a slice of 121.392 x 105.840 um and a tile of 304.784 x 459.360 um,
which the tile runs use.
