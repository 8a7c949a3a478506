Tile on the power-up replay repair, early slice views (run tile 29)
===================================================================

Run tile 29 is ``make build/pmc_tile/5_grt.odb SLICE_VIEWS=early THREADS=8``
of commit a818257, which adds the power-up clear of an owed replay to the RTL
of run tile 28, in run tile 28's build folder. The early slice views are
those of run tile 28 (from run slice 21's global route, the same as run slice
22's). Synthesis and every stage after it ran again. At the end of the
session it was still in the setup repair of its global route stage.

.. list-table::
   :header-rows: 1

   * - stage
     - run tile 28
     - run tile 29
   * - placement, setup at SS after repair
     - +0.1 ps
     - +0.2 ps
   * - clock tree stage, setup before and after its repair
     - -14.4 ps after
     - -76.7 ps, -3.0 ps
   * - hold stage, setup and hold at SS and FF (placement parasitics)
     - -10.7 ps and +6.0 ps
     - +2.7 ps and +6.0 ps
   * - global route: overflow after the extra iterations
     - 0
     - 4 (2 on M5, 2 on M6)
   * - global route wirelength
     - 1,585,766 um
     - 1,581,254 um
   * - slew and load repair on global-route parasitics
     - 1,397 slew and 51 load misses, 1,462 buffers
     - 1,539 slew and 47 load misses, 1,660 buffers
   * - setup before its repair (global-route parasitics)
     - -147.7 ps (TNS -24,798 ps, 575 endpoints)
     - -261.6 ps (TNS -42,586 ps, 968 endpoints), worst at
       ``u_rsp_xbar.grant_port[0]_reg/D``

From +2.7 ps at the hold stage to -261.6 ps on global-route parasitics, the
tile loses far more than the slice does at the same step. The slew repair
alone had to buffer over a thousand nets that placement had estimated within
the limit, so many global routes run far longer than their placement
estimates. Which nets, and why, was not looked into. The setup repair ran over an hour without
finishing its first pass, as in run tile 28. Detailed routing, repair, sign-off and flat timing of the tile on the
repaired RTL are still to come, on the final views of the slice.
