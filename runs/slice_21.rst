Slice with the register files in columns (run slice 21)
=======================================================

Run slice 20 (``runs/slice_20.rst``) left the repaired RTL with a global
route that did not converge. Its overflow lay over the write data register
files and in the pockets between them and the reorder buffer's register
files: the four register files stood north and south in turn, so that each
south register file had logic on both of its sides, and M2 and M4, the
slice's only horizontal layers, have no track over a register file.

The floorplan now places the four register files in two columns west of the
bond array, each of a north and a south register file: the reorder buffer's
column next to the bond array and the write data column west of it. The
pockets are gone, every east-west wire of the east half passes through one
corridor between the north and south register files, and the free width
between the queue and register file columns grows from 23.9 um to 52.6 um.
A vertical line through a column now meets 67.2 um of macro, which costs M3
only, since M5 passes over the register files.

A second trial kept the old order with a placement blockage over each
pocket. A hard blockage failed placement's row check (DPL-0033) on the end
cap and tap cells that stand in the pocket's rows, and the build with soft
blockages was stopped at its hold stage once the columns had converged. It
was not judged.

Run slice 21 is ``make slice THREADS=8`` of commit 80bc378, with the same
synthesized netlist as run slice 20 (the floorplan stage onwards ran at 6
threads in a build folder of its own, and its databases were taken over
unchanged).

.. list-table::
   :header-rows: 1

   * - stage
     - run slice 20 (north and south in turn)
     - run slice 21 (columns)
   * - hold stage, setup and hold at SS and FF (ps)
     - +7.5 and +6.0
     - +7.7 and +6.0
   * - 30-iteration trial route, clock rules off: overflow
     - 317 (never converged)
     - 0 after 7 extra iterations
   * - trial route wirelength (um)
     - 445,839
     - 416,923
   * - global route stage: overflow, extra iterations
     - stopped after 41 minutes
     - 0 after 6, 57 s
   * - global route stage after both repairs: setup, TNS, hold at SS (ps)
     -
     - +4.8, 0, +7.4
