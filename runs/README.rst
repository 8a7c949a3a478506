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

From the clock tree on, slack is taken with propagated clocks and ``scan_en``
free: runs slice 6, 8 and 9 from ``reports/5_grt.txt`` (global-route
parasitics), with the overflow of global route and the markers left after the
last finished round of detailed routing, and runs slice 7 and tile 6 from
``reports/4_hold.txt`` (placement parasitics, SS and FF loaded). Run slice 10
is taken from its ``signoff run`` on the final layout (extracted parasitics,
setup at SS and hold at FF). It read +1.9 ps of setup and -3.0 ps of hold at
SS at its global route. Runs tile 6 to 13 are trials started by hand with the
flow's scripts, not ``make`` builds, and runs tile 7, 8 and 10 to 13 are taken
from their hold stage's report. Runs slice 7 to 11 are on the frozen outline.
Run slice 11 is taken from its ``signoff run`` as run slice 10 is, with the
overflow of its global route. Runs tile 14 to 16 are ``make`` builds on early
slice views from run slice 11; tile 16 is taken from ``reports/5_grt.txt``
(global-route parasitics, SS), its trial route from a partial ``signoff
run`` (setup at SS, hold at FF; the area is the sign-off's cell area and the
count its placed instances), and tile 14 and 15 from their hold stage's
report, with the overflow of a five-iteration global route of their
hold-stage databases (tile 14) or of the stage's own global route (tile 15). Run
slice 13 is a ``make`` build of the head flow in a build folder of its own
(``runs/slice_13.rst``), taken from ``reports/5_grt.txt`` with the markers
left by its detailed routing. Run tile 17 is a ``make`` build on run slice
11's final views (``runs/tile_spread.rst``), taken from its global-route
stage's log: the overflow after ten extra iterations, and setup after the
first repair on global-route parasitics at SS. Run tile 18 (``runs/tile_18.rst``)
is taken the same way, with hold after the first hold repair (SS and FF, the
repair's new nets estimated from placement). Run slice 14
(``runs/slice_14.rst``) is taken from its ``signoff run`` as run slice 11 is;
that run read no lock, since its build folder lay outside the project's tree. Run tile 19
(``runs/tile_19.rst``) is the first routed tile from a ``make`` build, taken
from its ``signoff run`` (setup at SS, hold at FF), which the kernel ended
for lack of memory before its deck, LVS and routing checks had reported;
DRC there counts the router's markers, and area and cells are the standard
cells without fill, decap and taps. Run tile 20 (``runs/tile_20.rst``) is
taken the same way from its whole ``signoff run``. Run slice 16
(``runs/slice_16.rst``) is taken from ``reports/5_grt.txt``, and run slice
17 (``runs/slice_17.rst``) from its repair stage's ``reports/5_eco.txt``
(extracted parasitics, SS and FF) with the markers of that stage's last
routing round. Run tile 22
(``runs/tile_22.rst``) is taken from a ``signoff run`` of the layout, timing
and logic checks (setup at SS, hold at SS, its worst corner), with area and
cells taken as for run tile 20. Run tile 23 (``runs/tile_23.rst``) is run
tile 22 with the repair stage on its routed database, taken from its whole
``signoff run`` (setup at SS, hold at FF, its worst corner), with the
markers of the repair stage's last routing round and area and cells taken as
for run tile 20. Run slice 18 (``runs/slice_17.rst``) is run slice 17's
routed database through the head flow's repair stage, whose routing was
stopped; its slack is the stage's figure before routing, and its markers
those of the first round of the routing's second attempt. Run slice 19
(``runs/slice_17.rst``) is taken from its whole ``signoff run`` as run slice
11 is (setup at SS, hold at its worst corner), with the overflow of its
global route, the markers of the repair stage's last routing round, the
sign-off's cell area and the placed standard cells without fill, decap and
taps counted in its final DEF; at global route it read -16.7 ps of setup,
TNS -114.4 ps and +6.2 ps of hold, and after the first repair round's
routing -2.4 ps, -4.3 ps and +3.9 ps with 32 markers. Run tile 24 (``runs/tile_24.rst``) is run tile 23's
database through a second round of the repair stage, taken from that round's
``reports/5_eco2.txt`` (extracted parasitics, SS and FF) with the markers of
its last routing round; it had no ``signoff run``. Run tile 25 (the same
record) is run tile 24 with hold buffers at their loads and the nets of
cells moved by legalization estimated again, taken from its ``signoff run``
(setup at SS, hold at FF, its worst corner), with area and cells taken as
for run tile 20. Run slice 20 (``runs/slice_20.rst``), the first build of the
repaired RTL, is taken from its hold stage's report, with the overflow of a
30-iteration trial global route of that stage's database with every clock
net's non-default rule taken off, since its own global route did not
converge; area and cells count the hold stage's standard cells without taps.
Run slice 21 (``runs/slice_21.rst``) is taken from its global route stage's
``reports/5_grt.txt`` (global-route parasitics, SS) with the overflow of that
stage's global route; area and cells count the stage's standard cells
without taps. Run tile 26 (``runs/tile_26.rst``), on early views of a trial
slice, is taken from its hold stage's report, with the overflow of its global
route stage and no area or cell count. Runs slice 22 (``runs/slice_22.rst``)
and 23 (``runs/slice_23.rst``) are taken from the report of their last repair
round (``reports/5_eco2.txt`` and ``reports/5_eco3.txt``: extracted
parasitics, SS and FF loaded) with the markers that its routing left; run
slice 23's area is its ``signoff run``'s cell area. Runs tile 28
(``runs/tile_28.rst``) and 29 (``runs/tile_29.rst``), on early views of run
slice 21, are taken from their hold stage's report, with the overflow of
their global route stage and no area or cell count. Run slice 24
(``runs/slice_24.rst``) is taken from ``reports/5_grt.txt`` with the markers
left by the last round of its detailed routing, and run tile 30
(``runs/tile_30.rst``), on early views of run slice 24, from its hold stage's
report, with the overflow of its global route stage.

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
   * - slice 4
     - pmc_slice
     - placement
     - -36.7
     - -3,482
     - -8.8
     - 0.100
     -
     - 4,634
     - 32,274
   * - tile 1
     - pmc_tile
     - global placement
     -
     -
     -
     -
     -
     -
     -
   * - tile 2
     - pmc_tile
     - placement, unreported
     -
     -
     -
     -
     -
     -
     -
   * - slice 5
     - pmc_slice
     - placement
     - -2.0
     - -13.4
     - -8.8
     - 0.100
     -
     - 4,627
     - 32,652
   * - tile 3
     - pmc_tile
     - placement
     - +2.2
     - 0
     - -7.0
     - 0.100
     -
     - 8,323
     - 50,007
   * - tile 4
     - pmc_tile
     - global placement, diverged
     -
     -
     -
     -
     -
     -
     -
   * - tile 5
     - pmc_tile
     - placement
     - -17.6
     - -18.9
     - -7.0
     - 0.100
     -
     - 8,371
     - 50,365
   * - slice 6
     - pmc_slice
     - detailed routing, 7 of 64 rounds
     - -280.8
     - -35,915
     - 6.2
     - 0
     - 7,191
     - 5,282
     - 36,972
   * - tile 6 (trial)
     - pmc_tile
     - global route
     - -161.0
     -
     - -74.3
     - 0
     -
     - 9,976
     - 61,342

   * - slice 7
     - pmc_slice
     - global route, stopped after 60 rounds
     - 6.4
     -
     - 6.0
     - not converged
     -
     -
     -
   * - slice 8
     - pmc_slice
     - global route
     - -277.9
     - -181,810
     - -7.5
     - 0
     -
     -
     -
   * - slice 9
     - pmc_slice
     - detailed routing, 14 of 64 rounds
     - -203.8
     - -13,378
     - -30.6
     - 0
     - 347
     - 5,343
     - 37,426
   * - slice 10
     - pmc_slice
     - detailed routing (10 rounds), final outputs, GDS, sign-off
     - -32.0
     - -1,755
     - -34.6
     - 0
     - 396
     - 5,357
     - 37,539

   * - tile 7 (trial)
     - pmc_tile
     - hold repair
     - -25.9
     -
     - -28.7
     -
     -
     -
     -

   * - tile 8 (trial)
     - pmc_tile
     - hold repair
     - -87.0
     -
     - -13.6
     -
     -
     -
     -
   * - tile 9 (trial)
     - pmc_tile
     - global route of run tile 8, no repair
     -
     -
     -
     - 0
     -
     -
     -
   * - tile 10 (trial)
     - pmc_tile
     - hold repair
     - -90.4
     -
     - -13.9
     -
     -
     -
     -
   * - tile 11 (trial)
     - pmc_tile
     - hold repair
     - -103.8
     -
     - -3.6
     -
     -
     -
     -
   * - tile 12 (trial)
     - pmc_tile
     - hold repair
     - -103.8
     -
     - -2.2
     -
     -
     -
     -
   * - tile 13 (trial)
     - pmc_tile
     - hold repair
     - -103.5
     -
     - +6.0
     -
     -
     -
     -
   * - slice 11
     - pmc_slice
     - detailed routing, repair on the routed database, final outputs, GDS,
       sign-off
     - +0.9
     - 0
     - +3.7
     - 0
     - 28
     - 5,336
     - 37,509
   * - tile 14
     - pmc_tile
     - global route, stopped in its extra iterations
     - -87.7
     -
     - +6.0
     - 4,573
     -
     -
     -
   * - tile 15
     - pmc_tile
     - global route, stopped in the repair after it
     - -87.7
     -
     - +6.0
     - 0
     -
     -
     -
   * - tile 16
     - pmc_tile
     - global route and its repair
     - -15.1
     - -43
     - +6.5
     - 0
     -
     -
     -
   * - tile 16 (trial route)
     - pmc_tile
     - two rounds of detailed routing by hand, final outputs, partial
       sign-off
     - -115.2
     - -13,860
     - -36.0
     -
     - 11,549
     - 9,554
     - 55,709
   * - slice 13
     - pmc_slice
     - detailed routing; repair stage stopped in its routing by a fault of
       its own script
     - -21.2
     - -271
     - +11.8
     - 0
     - 16
     -
     -
   * - tile 17
     - pmc_tile
     - global route, stopped in its hold repair
     - -36.6
     - -446
     -
     - 133
     -
     -
     -
   * - tile 18
     - pmc_tile
     - global route, ended by GRT-0232 in its first incremental route
     - -19.6
     - -19.6
     - +15.0
     - 136
     -
     -
     -
   * - slice 14
     - pmc_slice
     - sign-off
     - -2.7
     - -7.4
     - +3.2
     - 0
     - 17
     - 5,359
     - 37,659
   * - slice 16
     - pmc_slice
     - global route
     - -132.1
     - -21,442
     - +6.2
     - 0
     -
     -
     -
   * - slice 17
     - pmc_slice
     - repair stage, routing not converged
     - -9.5
     - -23.8
     - +2.6
     - 0
     - 4,543
     -
     -
   * - tile 19
     - pmc_tile
     - sign-off, ended for lack of memory
     - -107.4
     - -10,210
     - -18.8
     - 136
     - 2,531
     - 10,225
     - 62,030
   * - tile 20
     - pmc_tile
     - sign-off
     - -125.2
     - -12,660
     - -26.1
     - 1
     - 392
     - 10,282
     - 61,783
   * - tile 22
     - pmc_tile
     - sign-off, partial
     - -66.4
     - -189
     - -26.4
     - 0
     - 17
     - 10,375
     - 61,561
   * - slice 18
     - pmc_slice
     - repair stage, routing stopped
     - -0.0
     - -0.0
     - +6.0
     - 0
     - 19,959
     -
     -
   * - tile 23
     - pmc_tile
     - sign-off
     - -53.3
     - -422
     - +4.7
     - 0
     - 0
     - 10,427
     - 62,008
   * - slice 19
     - pmc_slice
     - detailed routing, repair on the routed database in two rounds, final
       outputs, GDS, sign-off
     - +0.1
     - 0
     - +5.3
     - 0
     - 4
     - 5,362
     - 37,669
   * - tile 24
     - pmc_tile
     - second repair round
     - -62.9
     - -156
     - +5.1
     - 0
     - 0
     -
     -
   * - tile 25
     - pmc_tile
     - sign-off
     - -22.8
     - -73
     - +5.1
     - 0
     - 0
     - 10,432
     - 62,049
   * - slice 20
     - pmc_slice
     - clock tree and hold stage; global route stopped
     - +8.3
     -
     - +6.0
     - 462
     -
     - 5,669
     - 40,355
   * - tile 26
     - pmc_tile
     - clock tree and hold stage; global route stopped in its setup repair
     - -15.2
     -
     - +6.0
     - 13
     -
     -
     -
   * - slice 21
     - pmc_slice
     - global route and its repairs
     - +4.4
     - 0
     - +6.2
     - 0
     -
     - 5,699
     - 40,694
   * - slice 22
     - pmc_slice
     - detailed route and two repair rounds
     - -4.3
     - -11.6
     - +5.6
     - 0
     - 276
     -
     -
   * - tile 28
     - pmc_tile
     - clock tree and hold stage; global route stopped in its setup repair
     - -10.7
     -
     - +6.0
     - 0
     -
     -
     -
   * - slice 23
     - pmc_slice
     - closing repair round on run slice 22
     - +10.8
     - 0
     - +6.0
     - 0
     - 138
     - 5,737
     -
   * - tile 29
     - pmc_tile
     - clock tree and hold stage; global route in its setup repair at the stop
     - +2.7
     -
     - +6.0
     - 4
     -
     -
     -
   * - slice 24
     - pmc_slice
     - detailed routing
     - -7.2
     - -11.7
     - +6.0
     - 0
     - 302
     - 5,718
     - 40,768
   * - tile 30
     - pmc_tile
     - clock tree and hold stage; global route in its repair at the stop
     - -51.0
     -
     - +6.0
     - 0
     -
     - 9,985
     - 59,321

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
     - slice 1 to 5
     - LVT alone in repair, and repair in the func mode
   * - First synthesis and placement of pmc_tile
     - tile 1 to 5
     - the tile's first cell counts, direct placement of the slices, the
       station flops and the link registers placed after global placement
   * - Window depth
     - slice simulations before slice 1
     - ``WINDOW_DEPTH`` = 6
   * - Refresh at short intervals
     - tile bench ``test=registers``
     - refreshes of several overdue banks in parallel
   * - First clock tree and routing of pmc_slice
     - slice 6
     - ``scan_en`` false in the flow, a load enable on the open-row registers,
       x4 clock gates, hold with the kit's hold buffers, a 15% routing reserve
   * - Trial clock tree of pmc_tile
     - tile 6 to 8
     - a trunk of its own for the slices, trimmed top branches and a padded
       root as the tile's tree stage, with delay cells that track the tree
       across corners still to come
   * - The slice on its frozen outline
     - slice 7 to 9
     - placement at the frozen utilization, SLVT for setup repair, fill in
       every flavour, repair on global-route parasitics
   * - Second repair round at global route
     - slice 10
     - repair again after the incremental route, and the 15% routing reserve
       kept on every layer
   * - Integration notes, section Bus plan
     - tile 9
     - track use of the buses at each row boundary on the frozen outline, and
       the east links found in the channels rather than on M6
   * - Clock slew and delay cells of the tile's tree
     - tile 10 to 12
     - repeaters halfway on one- and two-load clock nets, buffer copies in
       place of splits, BUFx12f and BUFx24 delay cells in two passes
   * - Scan chains of the tile ordered by clock gate
     - tile 13
     - each gate's flops kept together within a chain's band, which cut hold
       repair from 8,465 to 1,137 buffers
   * - First routed slice
     - slice 10
     - routing stopped after ten rounds, final outputs without a repair
       stage, and the first whole sign-off of the slice
   * - Static drop at the queue register files
     - trials on slice 10
     - two strap pairs a pitch over the 32x46 columns and one over the 128x64
       columns, full height and fed by the top
   * - Repair on the routed slice
     - slice 11
     - sizing and Vt repair with hold buffers on the routed database, from an
       extracted SPEF; the slice's slack, drop, deck and electrical checks
       pass
   * - Memory clock buffers and the south bands
     - trial slice 12
     - a clock buffer of its own for each memory beside its leaf, and the
       band test mended
   * - Trial route of the tile
     - tile 16 (trial route)
     - the strip's middle holds 91% of the tile's routing markers; the kept
       repeaters' supply pins are left unconnected
   * - Pass-through repeaters of the tile
     - tile 14 to 16
     - one kept repeater per ``pass_in`` bit in the channel below the north
       row, and early slice views to start the tile
   * - Spread placement of the tile
     - tile 17
     - the strip placed at 0.45, port buffers, the kept repeaters' supplies
       tied, eight rounds of clock net repair, 5% reserve on M6 and M7
   * - The head flow's slice and the repair stage's retry
     - slice 13
     - 16 markers after detailed routing; the repair stage routes again
       after DRT-1231
   * - Tile global route with its hold repair
     - tile 18
     - clock tree nets named apart from their buffers, the tile's hold repair
       inside one incremental route, cells locked around its legalization,
       and congestion accepted at the end of each incremental route
   * - The head flow's slice to the end
     - slice 14
     - the head flow's slice through sign-off: 17 markers and 3 clock pins
       over the limit, but 2.7 ps short of setup; run slice 11 stays the slice
       of record
   * - Late branch at the tile's port registers
     - trial on tile 18's placement
     - late branches moved onto nearby early clock nets ahead of the trim,
       and the slice instances no longer counted as the tile's port
       registers by the port skew check
   * - Repair stage routing only its own nets
     - slice 15 (not kept)
     - clearing the guides of wired nets loses their wires (34,141 of 39,037
       nets open at sign-off); the repair stage's routing stays as it was
   * - First routed tile
     - tile 19
     - no antenna repair at global route, four rounds of detailed routing;
       the slice clock trunk's late arrival and the markers at the west
       column's edge are next
   * - The tile's channel mouths
     - tile 20
     - link flops beside their pins, soft blockages over the west channels,
       M8 at an eighth of the row pitch with four-row stacks: markers from
       2,531 to 392 and overflow from 136 to 1, but the drop and the slack
       did not improve; the tile's signal wires estimated with the extracted
       capacitance at global route
   * - The head flow's slice with the changed scheduler
     - slice 16
     - M4 derated to 0.33 overflows the slice's global route and was taken
       out; with the on-grid stacks, the new clock buffers and the newly
       mapped netlist the stage ends at -132.1 ps, so the run was not routed
   * - The slice's netlist and the head flow
     - slice 16 and 17, trials E1 to E3 and E5 to E7
     - the newly mapped netlist, not the flow, cost run slice 16's slack;
       the scheduler's start register stands in the assertion's own switch,
       so the slice maps as before; run slice 17's repair stage routed at 12
       threads without converging, and run slice 11 stays the slice of
       record
   * - The head flow's tile
     - tile 22
     - scan ports at their rows, on-grid stacks, extracted capacitance at
       global route, eight routing rounds, the channels' M5 to their top
       rows: setup from -125.2 to -66.4 ps, markers from 392 to 17, drop
       from 12.3% to 2.47% with the slices' power left out (5.28% with it,
       run tile 23); run tile 22 becomes the tile of record
   * - The tile's repair stage
     - tile 23
     - hold repaired at every corner, routing and LVS clean, setup from
       -66.4 to -53.3 ps; with the slices' power counted again the drop
       reads 5.28%, as the grid trial predicted; the repair's buffers drive
       long wires after legalization; run tile 23 becomes the tile of record
   * - The slice's repair stage in sessions of its own
     - slice 18
     - a router stopped by DRT-1231 has taken every wire out of the
       database, so the retry routed the whole slice (19,959 markers after
       its first round); each attempt now starts from the repair's database,
       and a trial so got past the pin (5,275 and 1,739 markers after its
       first two rounds)
   * - A second round of the tile's repair stage
     - tile 24 and 25
     - estimating the repair's nets at the measured worst made the setup
       repair worse (-280.2 ps); a second round as the first reached +13.4
       ps before routing and -62.9 ps after, since a hold buffer placed over
       a slice was legalized 45 um away unseen; with hold buffers at their
       loads and moved cells' nets estimated again, -22.8 ps and 19 slew
       misses at sign-off; run tile 25 becomes the tile of record
   * - Static drop of the tile's grid
     - trials on tile 20's layout
     - no slice halo in y, channel M5 pairs every 2.7 um, a denser M8 placed
       on the slices' mid-height rows and wider M9 reach 1.72% and 1.80%;
       not yet in the flow
   * - The slice on the repaired RTL
     - slice 20
     - the repairs fill the core to 54% and global route no longer converges;
       three quarters of the overflow left were scan hops across the write
       data register files, so the slice's chains now run in north-south
       stripes
   * - The slice's floorplan on the repaired RTL
     - slice 21, tile 26 and four trial floorplans
     - the register files side by side along the south edge, each in an x
       range of its own; columns of two routed best but break the plan's
       34 um of macro on a vertical line, and the bond array's row spread the
       scheduler; the slice's clock nets lose their non-default rules before
       global route, which otherwise took them off net by net without end
   * - The slice routed on the repaired RTL
     - slice 22
     - two repair rounds leave -4.3 ps of setup and 276 router markers, most
       of them in the scheduler's corner; sign-off also finds a net over the
       slew limit at FF and three ports without a buffer
   * - The slice's closing repair round
     - slice 23
     - port buffers, slew with a tenth of margin and setup again: slack and
       the electrical checks pass at sign-off, 138 markers are left; spreading
       the cells around the markers made routing far worse and was dropped
   * - The tile on the repaired RTL
     - tile 28 and 29
     - on early slice views the tile meets setup at its hold stage but loses
       150 to 260 ps on global-route parasitics, and its setup repair there
       does not finish a pass in an hour
   * - Wire figures before routing
     - slice 24, tile 30
     - every stage before routing estimates with the tile's extracted layer
       values; the slice's global route stage ends at -7.2 ps on them, and
       the tile's hold stage at -51.0 ps where run tile 29's layout read
       -126.5 ps; the slice's trunk nets over 60 ps get a second driver
