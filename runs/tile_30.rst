Tile on extracted wire figures, early slice views (run tile 30)
===============================================================

Run tile 30 is ``make build/pmc_tile/5_grt.odb SLICE_VIEWS=early THREADS=4``
of commit e3e23bd, on early views from run slice 24's global route, in a new
build folder. Make was told to take the early views as they stood (``-o``),
since the next commit's grid change would otherwise have rebuilt the slice
under them. Every stage estimates signal wires with the tile's extracted
layer values, as run tile 29's record concluded.

.. list-table::
   :header-rows: 1

   * - stage
     - run tile 29 (platform figures before global route)
     - run tile 30 (extracted figures)
   * - placement: slew repair
     - not recorded
     - 3,007 slew misses, 12,734 buffers on 3,012 nets
   * - placement, setup at SS after repair
     - +0.2 ps
     - -14.3 ps (2 endpoints)
   * - clock tree stage, setup before and after its repair
     - -76.7 ps, -3.0 ps
     - -123.1 ps, -52.6 ps
   * - hold stage, setup and hold (SS and FF, placement parasitics)
     - +2.7 ps, +6.0 ps
     - -51.0 ps, +6.0 ps
   * - hold stage, standard cells
     - not recorded
     - 59,321 cells, 9,984.5 um2, 1.1% SLVT
   * - global route: overflow, wirelength
     - 4, 1,581,254 um
     - 0, 1,615,212 um
   * - global-route parasitics before repair
     - -261.6 ps (968 endpoints)
     - not reached at the stop

With the extracted figures the slew repair at placement buffers the long
buses that run tile 29 buffered only on global-route parasitics, and the
hold stage reads -51.0 ps where run tile 29's layout read -126.5 ps when
estimated the same way. The clock tree stage's setup repair does not close
what the tree adds. Global route converged with no overflow, and the
stage was still in its slew repair on global-route parasitics at the end of
the session. Detailed routing, repair,
sign-off and flat timing of the tile on the repaired RTL are still to come.
