Runs
====

Each run is a build of one level by ``make``, judged at the last stage that it
reached. Slack is taken at the SS corner in the func mode, with placement
parasitics and ideal clocks until the clock tree is built, from the level's
``reports/3_place.txt``. Every figure rests on the register files'
typical-only views and is therefore an estimate. Hold is not judged before
the clock tree, and the figure shown is the ideal-clock value. Overflow is the
final overflow of global placement, and DRC counts the router's markers once
the level is routed. Area is the standard cell area in um2, without macros and
taps, and cells count the standard cells without taps.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
   * - slice 1
     - pmc_slice
     - placement
     - -148.2
     - -72,019
     - -8.8
     - 0.099
     -
     - 4,712
     - 32,906
   * - slice 2
     - pmc_slice
     - placement
     - -43.7
     - -1,478
     - -8.8
     - 0.098
     -
     - 4,685
     - 32,583
   * - slice 3
     - pmc_slice
     - placement
     - -1.9
     - -8.8
     - -8.8
     - 0.099
     -
     - 4,518
     - 31,696

Records
-------

.. list-table::
   :header-rows: 1

   * - record
     - runs
     - decided
   * - First synthesis of pmc_slice
     - slice 1
     - the slice's first cell counts
   * - Slice outline
     - slice 1
     - the slice and tile outlines from the synthesized area
   * - First placements of pmc_slice
     - slice 1 to 3
     - LVT alone in repair, and repair in the func mode
