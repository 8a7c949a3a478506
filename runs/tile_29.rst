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
estimates. The setup repair ran over an hour without finishing its first
pass, as in run tile 28.

Most of the loss is the change of wire figures between the stages. The
placement, clock tree and hold stages estimate wires with the platform's
layer values, and the global route stage with the tile's extracted ones
(27% more capacitance). Estimated from the hold stage's database on
placement at SS alone, the same layout reads:

.. list-table::
   :header-rows: 1

   * - layer values
     - setup at SS (placement estimate)
     - pins over the slew limit
   * - the platform's
     - +2.7 ps (TNS 0)
     - not counted
   * - the tile's extracted, signal wires on M3
     - -126.5 ps (TNS -6,069 ps)
     - 488

The worst path there ends at ``u_req_xbar.g_slice[7].fields[7]_reg`` behind
a pair of ``BUFx12`` repeaters whose last wire takes 314.1 ps, with 282.1 ps
of slew at the flop. The rest of the loss, to -261.6 ps, comes with the
global routes. The tile's earlier stages should therefore estimate with the
extracted figures too, so that placement and the clock tree stage repair
what global route will see.

Detailed routing, repair, sign-off and flat timing of the tile on the
repaired RTL are still to come, on the final views of the slice.
