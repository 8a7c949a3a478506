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
