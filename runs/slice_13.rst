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
       Vt swaps and hold buffers, before routing: setup +3.3 ps, hold +6.0 ps
