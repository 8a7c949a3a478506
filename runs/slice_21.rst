Slice with the register files along the south edge (run slice 21)
=================================================================

Run slice 20 (``runs/slice_20.rst``) left the repaired RTL with a global
route that did not converge. Its overflow lay over the write data register
files and in the pockets between them and the reorder buffer's register
files: the four register files stood at the north and south edges in turn,
so that each had logic on both of its sides, and M2 and M4, the slice's only
horizontal layers, have no track over a register file.

The floorplan now places the four register files side by side along the
south edge, west of the bond array, each in an x range of its own as before,
with the reorder buffer's next to the bond array. Each pin strip is a 6 um
channel between two register files that opens north into the core, and no
logic lies between two of them.

.. image:: pmc_slice_21.png
   :alt: run slice 21 at the end of its global route stage, placed cells only:
         queue register files at the west, the four 128x64 register files
         along the south edge, the bond array at the east edge


Four floorplans were built from run slice 20's synthesized netlist to the
hold stage, each in a build folder of its own, and judged on the hold stage's
database with every clock net's non-default rule taken off: a trial route of
at most 30 extra iterations for the overflow, and a second route of at most
100 extra iterations whose global-route parasitics gave setup at SS before any
repair.

.. list-table::
   :header-rows: 1

   * - floorplan
     - hold stage: setup, hold (ps)
     - trial route: overflow
     - wirelength (um)
     - setup at global route, WNS and TNS (ps)
   * - north and south edges in turn (run slice 20)
     - +7.5, +6.0
     - 317 after 30 iterations
     - 445,839
     -
   * - the same with soft blockages over the two pockets
     - +7.7, +6.0
     - 24 after 30 iterations
     - 436,201
     -
   * - columns of a north and a south register file (80bc378)
     - +7.7, +6.0
     - 0 after 7 iterations
     - 416,923
     - -102.9, -5,713
   * - the bond array's row across the middle (ee61922)
     - +7.9, +6.0
     - 0 after 15 iterations
     - 448,914
     - -179.2, -55,637
   * - side by side along the south edge (2e1372a)
     - +7.9, +6.0
     - 0 after 6 iterations
     - 410,699
     - -67.2, -15,825

A vertical line through a column meets 67.2 um of macro, against the plan's
limit of about 34 um (Specification, section Floorplan), and the floorplan
check fails on the columns. A ``make slice`` build of them reached detailed
routing: its global route stage converged after 6 extra iterations with the
clock rules on and ended at +4.8 ps of setup and +7.4 ps of hold at SS after
both repairs. It was stopped in the first round of detailed routing.

In the bond array's row, the scheduler's cells spread round the register
files (from y 21 to 92 um, against 38 to 79 um in the columns) and its new
same-word logic, about 30 levels from ``u_scheduler.g_row[9].g_column[14].g_pair.pair_reg``
to ``u_scheduler.ready[13]_reg``, missed by 179 ps. Its ``make slice`` build
kept overflow after 100 extra iterations with the clock rules on and then
took them off net by net (GRT-0273), restarting its iterations each time, as
run slice 20 had. The global route stage now takes the slice's clock rules
off before it routes (612b36a); the build then converged after 12 iterations,
read -149.6 ps before repair, and ended its first repair round at -129.4 ps
of setup and -18.1 ps of hold. It was stopped during the second round.

Along the south edge, every macro keeps its own x range, the floorplan check
passes (32 of 32), and global route reads the least wirelength of the four.
Run slice 21 is ``make slice THREADS=10`` of commit 2e1372a, from the
databases of that trial build (floorplan to hold stage at 5 threads, with the
same flow files).

.. list-table::
   :header-rows: 1

   * - stage
     - run slice 21
   * - global route: overflow
     - 0 after 7 extra iterations, 411,136 um
   * - global-route parasitics before repair: setup, TNS at SS (ps)
     - -67.2, -15,824 (756 endpoints)
   * - after the first repair round and its incremental route (ps)
     - setup -17.4, hold +5.2
   * - end of the global route stage (``reports/5_grt.txt``, SS)
     - setup +4.4 ps, TNS 0, hold +6.2 ps
   * - standard cells without taps at the end of the stage
     - 40,694 cells, 5,699.0 um2

The stage took 21 minutes at 10 threads. Detailed routing at 10 threads left
23,708, 10,332, 10,273, 3,454, 2,098 and 1,575 markers after its first six
rounds, about 65 minutes in at a peak of 17.1 GB, and was ended there
before its seventh; it starts again from the global route stage's database.
The repair stage on the routed database, the final outputs, the views and
sign-off of run slice 21 have not been run. A tile build on its
early views (run tile 27) was started in a build folder of its own and had not
reached global route then.
