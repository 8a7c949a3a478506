Trial clock tree of pmc_tile
============================

Run tile 6 is a trial of the tile's stages after placement. It was started by
hand with the flow's own scripts in a scratch folder while the slice was still
in detailed routing, on slice views written from the slice's global-route
database (run slice 6) with placement parasitics. It is not a ``make`` build
and no figure here counts toward sign-off. The slice is 123.1 um wide in
these views, against 122.3 um before, because the slice grew with its repair.

Placement closed to -8.4 ps at SS with ideal clocks, and the routability
estimate of global placement ended at 1.06.

Clock tree
----------

The tree took the slices' insertion delay from their Liberty views
(``max_clock_tree_path``, 325 ps at SS) and put the slices' clock pins early::

     673.94 source latency u_rsp_xbar.grant_port[12]_reg/CLK ^
    -223.01 target latency u_slice6/clk ^

Balancing inserted 153 delay buffers. The worst setup path after repair ended
at ``u_slice1/scan_in[0]`` (-168.9 ps).

Hold
----

Hold repair with SS and FF loaded found 11,999 endpoints with hold misses,
nearly every top register, inserted 8,244 hold buffers and stopped at -74.3 ps
(``core_reset_reg/SI``, RSZ-0064). A miss on almost every register points at
the tree rather than at the paths: the top's registers spread over several
hundred picoseconds of latency once the slices' branches were delayed to
balance them. This is the first item for the next tile build: measure the
latency spread of the top registers, and either feed the slices from a trunk
of their own with the top's tree balanced by hand, or build the tree with
``-no_insertion_delay`` and put the slices' lead into the link budgets.

Global route
------------

Global route on M2 to M7 with the 15% reserve needed about 40 rounds and then
left no overflow, which answers design review case B1 for this trial::

    M2   29.5%   M3   39.6%   M4   28.3%
    M5   36.1%   M6    9.1%   M7   21.1%   total overflow 0

The long buses leave M6 and M7 mostly free.

``pmc_tile_tree.png`` shows the trial after hold repair: the top's logic and
its hold buffers fill the west strip and the middle channel.

Not run: detailed routing, GDS and sign-off of the tile.

Second trial: a trunk of its own for the slices
-----------------------------------------------

Run tile 7 repeats the trial's tree on the same placement with the tile's own
tree stage. The slices' clock pins are taken off the tree, the tree builder
builds the top's tree alone, clock nets over 80 ps of slew are split, every
clock gate and free leaf that is early against the latency of 98% of the
registers gets BUFx2 delay cells in front of it, and the slices get a binary
trunk of seven BUFx12f buffers placed in the strip and the middle channel.
The early side is then padded at its root so that the slices' pin latency
plus the middle of their Liberty insertion range meets the top's mean.

With the slices off, the stock tree spread the top's registers over 290 to
407 ps at SS, and its gate balancing put the clock gates anywhere from 67 to
263 ps. ``-balance_levels`` and smaller clusters did not change that.

.. list-table::
   :header-rows: 1

   * - latency (ps), placement parasitics
     - SS
     - FF
   * - slice clock pins
     - 232.3 to 233.2
     - 156.2 to 157.1
   * - slice registers, pin plus insertion
     - 438.5 to 558.4
     - 285.7 to 360.5
   * - top registers on ``clk`` (12,161)
     - 480.8 to 530.1, mean 493.8
     - 281.9 to 339.3, mean 296.1
   * - worst clock pin slew
     - 128.9
     - 106.7
   * - setup and hold WNS after setup repair
     - -37.7 and -83.7
     - 151.6 and -64.2

Hold repair then found 11,403 endpoints, inserted 8,462 buffers and stopped
at -28.7 ps (``u_reg_file.read_data[17]_reg/SI``, RSZ-0064), against 8,244
buffers and -74.3 ps in run tile 6. The spread of the top's registers fell
from several hundred picoseconds to 49 ps, but the buffer count did not,
because the BUFx2 delay cells give about 22 ps each at SS and only 9 to 11 ps
at FF. Trimmed branches therefore come out early at FF, where the spread
grows to 57 ps, and scan hops between branches miss hold.

Still open for the tile's tree: delay cells that track the tree across
corners (BUFx12f in place of BUFx2), a repeater on long single-load clock
nets, whose slew reached 128.9 ps at SS and 110.1 ps at TT against 100 and
60 ps, and no split of two-load nets such as the root, which put three
buffers ahead of the whole register tree. The trial's TT slice view was a
copy of the SS view, so only its TT slew figure counts. 
Run tile 8 placed the tile on the frozen outline, with a slice LEF written
from the slice's frozen floorplan and the trial's slice timing views, and ran
the same tree and hold stages. Placement closed to +1.4 ps with ideal clocks.
The trunk took eight buffers and the top 472 delay cells, the top's registers
spread 45.1 ps at SS and 50.9 ps at FF, and the slices' middle came 8.9 ps
after the top's mean at SS and 32.4 ps at FF. Setup repair left -88.1 ps.
Hold repair inserted 8,090 buffers and stopped at -13.6 ps
(``u_port_in3.valid[0]_reg/SI``), with setup at -87.0 ps. Clock pin slew
reached 140.9 ps at SS, again at the output of a crossbar clock gate that
drives one distant buffer.

