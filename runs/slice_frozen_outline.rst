The slice on its frozen outline
===============================

Runs slice 7 to 9 build ``pmc_slice`` on the outline frozen at RTL freeze,
129.6 x 112.32 um with a 14,039 um2 core (Specification, section Floorplan).
They also open SLVT to setup repair. Every figure rests on the register
files' typical-only views, so it is an estimate.

Placement density
-----------------

Run slice 7 placed at the earlier target density of 0.60. A map of cell area
in 10 um bins showed the middle of the core at 55 to 62% and the rows along
the edges and beside the macros nearly empty, so the new core area went
unused. Global route at the 15% reserve then ran 60 rounds, dropped the
non-default rule of a clock net to reduce congestion and started a second
series of rounds, and the run was stopped there.

Run slice 8 placed at 0.52, the frozen utilization, and global route ended
without overflow::

    M2   48.4%   M3   50.3%   M4   26.9%   M5   15.7%   total overflow 0

Its detailed routing stopped at once (``DPL-0050 No fillers found for
SLVTN``): the filler list held no SLVT cells, and every implant needs its own.
The fill list now takes all three flavours.

Repair on global-route parasitics
---------------------------------

Setup repair after the tree met timing on placement parasitics (+7.7 ps, 272
SLVT cells), but on global-route parasitics run slice 8 read -277.9 ps and
-181,810 ps of TNS. The worst paths had weak drivers on long routed wires,
such as an INVx1 driving 25.7 fF at a slew of 340 ps. A trial on that
database repaired slew and load with a 20% margin (-234.2 ps, 8 s) and then
setup (-11.5 ps after 17 minutes). Its incremental global route crashed with
``GRT-0183`` (heap underflow) because it had been opened before the repair.
The stage now repairs first and opens the incremental route only for
detailed placement, as the platform's own flow does.

Run slice 9 used that stage. Setup repair left -38.9 ps on 17 endpoints, with
985 cells swapped to SLVT, but after detailed placement, the incremental route
and antenna repair the stage read:

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - cells
     - utilization
     - SLVT
   * - slice 8, global route
     - -277.9
     - -181,810
     - -7.5
     - 0
     - 37,081 after hold
     - 51.3% after hold
     - 0.7%
   * - slice 9, global route
     - -203.8
     - -13,378
     - -30.6
     - 0
     - 37,426
     - 51.7%
     - 3.1%

The worst path of run slice 9 runs from ``u_refresh_ctl.refresh_bank[2]`` to
``u_scheduler.ready[2]``. Two wires take 191 ps and 116 ps of it after the
incremental route, a net of 21 loads (45.7 fF) and another of 24.7 fF. The
repair had been judged on the routes before detailed placement moved its
cells. The next step is repair on the routed database from extracted
parasitics, as a scripted stage between routing and the final outputs.

Detailed routing
----------------

With the cells spread, detailed routing fell from 23,418 markers after the
first round to 690 after the seventh, against 7,191 after the seventh round of
run slice 6 on the old outline, and to 347 after the fourteenth. The late rounds
took 6 to 12 minutes each on eight threads and removed fewer markers each
time.

Not run: the final outputs, GDS, hand-off views and sign-off of run slice 9.
