Slice with the register files in the bond array's row (run slice 21)
===================================================================

Run slice 20 (``runs/slice_20.rst``) left the repaired RTL with a global
route that did not converge. Its overflow lay over the write data register
files and in the pockets between them and the reorder buffer's register
files: the four register files stood at the north and south edges in turn,
so that each had logic on both of its sides, and M2 and M4, the slice's only
horizontal layers, have no track over a register file.

The floorplan now places the four register files in the bond array's row
across the slice's mid-height, west of the bond array, each in an x range of
its own as before, with the reorder buffer's next to the bond array. The
east-west wires of the east half pass north and south of the row, and every
pin strip is a 6 um channel between two macros, open at both ends. A band of
5.4 um along both ends of each register file and its pin strip is kept free
of logic.

Three floorplans were built from run slice 20's synthesized netlist to the
hold stage and judged with the same trial route as in run slice 20: 30 extra
iterations at most, on the hold stage's database with every clock net's
non-default rule taken off.

.. list-table::
   :header-rows: 1

   * - floorplan
     - hold stage: setup, hold (ps)
     - trial route: overflow
     - wirelength (um)
   * - north and south in turn (run slice 20)
     - +7.5, +6.0
     - 317 after 30 iterations
     - 445,839
   * - the same with soft blockages over the two pockets
     - +7.7, +6.0
     - 24 after 30 iterations
     - 436,201
   * - columns of a north and a south register file (commit 80bc378)
     - +7.7, +6.0
     - 0 after 7 iterations
     - 416,923
   * - the bond array's row (commit ee61922)
     - +7.9, +6.0
     - 0 after 15 iterations
     - 448,914

The columns route best, but a vertical line through a column meets 67.2 um
of macro, against the plan's limit of about 34 um (Specification, section
Floorplan), and the floorplan check fails on them. A build of the columns
was routed globally (no overflow after 6 extra iterations, setup +4.8 ps and
hold +7.4 ps at SS after the stage's repairs) and stopped in its first round
of detailed routing. The row keeps every macro to its own x range, so run
slice 21 is the row.

Run slice 21 is ``make slice THREADS=10`` of commit ee61922, from the
databases of the row's trial build (floorplan to hold stage at 4 threads,
with the same flow files).
