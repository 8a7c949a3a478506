Tile on the register port repair, early slice views (run tile 28)
=================================================================

Run tile 28 is ``make build/pmc_tile/5_grt.odb SLICE_VIEWS=early THREADS=4``
of commit f5f3bc6, which adds the register port repair to the RTL of run
tile 26, in a build folder of its own. The early slice views were written
from the global route of run slice 21, whose flow differs from run slice 22's
only in a comment, and whose global route stage ended at the same +4.4 ps.
The run was stopped in the setup repair of its global route stage, after an
hour without a finished pass, to leave the cores to the slice's repair and
routing. No figure here rests on the slice's final views.

.. list-table::
   :header-rows: 1

   * - stage
     - run tile 26
     - run tile 28
   * - placement, setup at SS before and after repair
     - not read
     - -142.3 ps, +0.1 ps
   * - clock tree stage, setup after its repair
     - -17.9 ps
     - -14.4 ps
   * - hold stage, setup and hold at SS and FF (placement parasitics)
     - -15.2 ps and +6.0 ps
     - -10.7 ps and +6.0 ps
   * - global route: overflow
     - 13 (12 on M6, 1 on M5) after 10 extra iterations
     - 0
   * - global route wirelength
     - 1,620,166 um
     - 1,585,766 um
   * - global-route parasitics after slew and load repair, before setup repair
     - -253.0 ps (TNS -47,976 ps, 638 endpoints)
     - -147.7 ps (TNS -24,798 ps, 575 endpoints)

Global route converged with no overflow, where run tile 26, on the views of
the columns trial, kept 13. The cause of the difference was not looked into.
Detailed routing, repair, sign-off and flat timing of the tile on
the repaired RTL are still to come, on the final views of run slice 22.
