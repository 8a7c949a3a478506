Tile on the repaired RTL, early slice views (run tile 26)
=========================================================

Run tile 26 is the first tile build of the repaired RTL: ``make
build/pmc_tile/5_grt.odb SLICE_VIEWS=early THREADS=4`` of the flow at commit
80bc378, in a build folder of its own, on the early views of the slice build
with its register files in columns (``runs/slice_21.rst``), written from that
build's global route. The slice's floorplan then changed, so the tile was
stopped in the setup repair of its global route stage, and no figure here
rests on the slice's final views.

.. list-table::
   :header-rows: 1

   * - stage
     - run tile 26
   * - hold stage, setup and hold at SS and FF (placement parasitics)
     - -15.2 ps and +6.0 ps
   * - global route: overflow after 10 extra iterations
     - 13 (12 on M6, 1 on M5)
   * - global route wirelength
     - 1,620,166 um
   * - global-route parasitics after slew and load repair, before setup repair
     - -253.0 ps (TNS -47,976 ps, 638 endpoints)

Run tile 20, on the RTL before the repairs, read -123.0 ps at its hold stage
and 1 overflow on M6. The tile's remaining overflow lies on M6 as before.
Nothing after the first setup repair was run, and the tile's grid, routing,
sign-off and flat timing on the repaired RTL are still to come.
