Slice on the head flow (run slice 13)
=====================================

Run slice 13 is ``make slice THREADS=6`` in a build folder of its own, on a
checkout of commit cd5a0d4: the flow of run slice 11 with the memory clock
buffers and the mended band test of trial slice 12 (``runs/slice_trial_12.rst``).
The tile commits after it change the tile's branches of the shared scripts
only. It started from the floorplan, on run slice 11's synthesis.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - hold stage (placement parasitics, SS and FF)
     - setup +5.5 ps, hold +6.0 ps
   * - global route and its repair (global-route parasitics, SS)
     - setup -21.2 ps, TNS -271.0 ps, hold +11.8 ps, no overflow
   * - detailed routing, ten rounds and the antenna check
     - 21,452 markers after the first round, then 6,829, 5,596, 933, 358,
       199, 126, 93, 56, 44 and 16 (run slice 11: 87), in 1 hour 56 minutes
       at 6 threads; no antenna violation
   * - the 16 markers
     - 6 shorts on M2 and M3, 5 spacing, 5 end-of-line and cut spacing; 11 of
       them at x 55 to 60 um, y 33 to 42 um, by the north end of the south
       write-data macro's pin side, and the others at x 15 and x 25 to 27 um
   * - repair stage on the routed database (extracted parasitics, SS and FF)
     - routed: setup -27.8 ps, TNS -848.9 ps, hold -4.1 ps; after sizing,
       Vt swaps and hold buffers, before their routing: setup +3.3 ps, hold
       +6.0 ps (placement-estimated wires on the changed nets)

The repair stage's routing stopped twice:

* Its first detailed routing stopped with DRT-1231, a pin without access
  point, on ``u_queue1.g_entry[3].entry[4]_reg/SE`` of ``net705``, a net that
  the repair had not touched. The stage now reads the router's log for such
  pins, destroys the wires of their nets, routes those nets globally again and
  restarts detailed routing, at most three times. Restarted so, run slice 13
  destroyed ``net705``'s wires and routed on: 21,717 markers after the first
  round and 6,811 after the second (run slice 11's repair stage: 4,503 and
  1,471). Whether the first, stopped attempt left part of its round in the
  database, which would explain the higher count, was not read.
* It then stopped with ODB-0269, since the restarted routing command was
  written in braces and reached the router with ``$::out`` unsubstituted in
  its marker file's path. The command is now passed as a list; a stand-in
  command through the same call received the substituted path, and its
  DRT-1231 pin was read back from the log.
* The repair stage was started once more with the mended script, at 8
  threads. It stopped on the same pin, routed ``net705`` again, and reached
  the same 21,717 and 6,811 markers after the first two rounds; this time the
  second round's marker file was written. It was stopped in the third round.

Not run: the rest of the repair stage, the final outputs, GDS, views and
sign-off. Run slice 11 stays the slice of record.
