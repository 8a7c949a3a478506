First routed tile from a make build (run tile 19)
=================================================

Run tile 19 is ``make tile THREADS=12`` with every slice file given to make's
``-o``, on run slice 11's final views. It started from the clock tree stage
on run tile 18's placed database, at commit 56ea558, and ran through global
route, four rounds of detailed routing, the final outputs, GDS and the three
timing views in one pass. A ``signoff run`` and the project's own checks then
read the result.

Changes from run tile 18, and why
---------------------------------

* **Late clock branches moved** (73c4a58, ``runs/tile_port_skew.rst``).
  The clock tree stage moved 11 leaf branches and removed 15 buffers, as in
  the trial. The top's registers spread over 28.8 ps at SS on placement
  parasitics (run tile 18: 78.5 ps), and the hold stage read -74.6 ps of
  setup and +6.0 ps of hold.
* **No antenna repair at global route** (56ea558). A first start of the run
  from commit 1f590b0 went through both repair rounds of the global route
  stage, and then stopped with EST-0005 (run global_route before estimating
  parasitics) at the estimate after ``repair_antennas``. The kit has no
  antenna cell (GRT-0246), so that command inserts nothing, and at the tile,
  with overflow left, it had also dropped the global routes. It is gone from
  the stage at both levels, and antennas are still checked.
* **Four rounds of detailed routing** (1f590b0). Rounds after the fourth
  cannot clear markers that come from the global route's overflow, and four
  left time for the rest of the flow in one session.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - hold stage (placement parasitics, SS and FF)
     - setup -74.6 ps, hold +6.0 ps
   * - global route
     - 136 overflows (M6 93, M4 18, M5 10, M7 9, M2 3, M3 3), 17 minutes
   * - first repair (global-route parasitics)
     - 666 buffers and 128 resizes for slew and load, then setup: 44 buffers
       and 319 resizes (241 Vt swaps); 81 hold buffers for 4,521 endpoints;
       56,718 cells locked around legalization; setup -109.1 ps and hold
       -1.6 ps after the incremental route
   * - second repair
     - 372 buffers and 365 resizes for slew and load, 7 buffers and 52
       resizes for setup, 33 hold buffers
   * - end of the global route stage
     - setup -15.7 ps (TNS -27.1 ps), hold +8.0 ps, 62 minutes in all
   * - detailed routing, four rounds at 12 threads
     - 39,821 markers after the first round (24 minutes), then 11,811 (32),
       10,239 (19) and 2,531 (19); peak 35.1 GB; no antenna violation
   * - the 2,531 markers
     - 1,078 end-of-line keep-out, 698 shorts, 303 metal spacing, 237
       end-of-line spacing, 175 cut spacing, 40 cut shorts; 843 on M2, 643
       on M4 and 605 on M3; 2,218 of them at x 40 to 80 um, where the strip
       meets the west column of slices, most in the 40 um squares beside the
       channels at y 80 to 160 and 200 to 280 um

.. image:: pmc_tile_final.png

Sign-off
--------

``signoff run -j 6 signoff/pmc_tile.toml`` was started on the result. While
its deck check ran, the machine ran out of memory, with the project's own
checks running beside it, and the kernel ended the run after these checks
had reported:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, placement, design, grid, equiv, parasitics, corners, macros,
       coverage, bench, power, size, antenna
     - pass (the last six pending rows that named them were removed)
   * - structure
     - two constant outputs, ``reg_rdata[15]`` and ``reg_rdata[31]``; both
       bits read as zero at every register address, and they are now listed
       under ``[[allow]]``
   * - crossings
     - the entry for the shift mode matched nothing, since sign-off searches
       no crossing in a mode that only shifts the chains; it was removed
   * - electrical
     - slew over 320 ps at 208 pins at SS (worst 481.5 ps at ``_42983_/Y``)
       and 2 outputs over 23.04 fF
   * - slack
     - setup -107.4 ps at SS (340 endpoints, worst ``u_slice1/rsp_data[108]``
       to ``u_rsp_xbar.g_port[0].arrival[108]_reg/D``); hold -18.8 ps at FF
       (203 endpoints, worst ``u_req_xbar.g_slice[2].ref_tick_reg`` to
       ``u_slice2/ref_tick``)

The run was started again with the two configuration changes and without
the six passing pending rows. It repeated the figures above, passed
structure, crossings, rtl, sdc, constrained and exceptions as well, and
added:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - routing
     - 2,484 rule violations: 1,078 end-of-line keep-out, 692 shorts on M2
       to M6, 261 metal spacing, 175 cut spacing, 40 cut shorts
   * - lvs
     - 131 shorts, VDD to VSS among them, at the router's markers
   * - ir
     - static drop 11.0% on VDD (69.5 mV at ``hold34988`` in the channel at
       x 291.5 um, y 247.6 um) and 5.9% on VSS, against 2%
   * - clocks
     - port register skew 58.2 ps at SS, 63.3 ps at TT and 65.2 ps at FF
       against 55.5 ps (6 of 5,136 port registers, worst
       ``u_rsp_xbar.g_port[3].write_pointer[0]_reg``); clock slew passes
   * - gatesim
     - every run from a random start state (seeds 1 to 3) of the
       synthesized and the final netlist stops at time 1000 on the
       scheduler's age assertion (``pmc_scheduler.v`` line 415) in
       ``u_slice0`` or ``u_slice3``; every run from the all-ones start
       passes

The assertion is qualified by the slice's reset alone. At the tile that
reset comes from the tile's synchronizer, so before the first reset reaches a
slice, the window's random valid bits trip it. The slice's own runs, whose
reset comes straight from the bench, pass. The deck ran on 324 of the die's
1,617 windows and failed 15 of its 18 items, among them 892 pieces of M6
wider than 640 nm from x 46.3 um, at the strip's east edge, and 264 M4
width and 110 M4 spacing errors, most at x 46 to 60 um beside the channels.
Mutants passed. The run ended in SIGNOFF FAIL only through the six pending
rows that it found nothing under (rtl, structure, crossings, sdc,
constrained, exceptions), which were then removed; everything else that
failed is listed in the pending file.

Own checks
----------

The project's checks ran one by one on the first sign-off run's netlist and
parasitics, with ``scripts/own_checks.sh``'s arguments:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - reset_x
     - pass on the final netlist
   * - scan shift
     - pass on the final netlist: all ten chains (eight of 6,752 or 6,753
       flops through the slices, 1,352 and 76 flops), 80 minutes in Icarus
   * - clock slew
     - fail: 8 pins over 100 ps at SS, 7 at TT and FF, worst 156.9 ps at
       ``clkbuf_0_u_req_xbar.g_slice[5].gated_clk/A`` behind
       ``clk_repeater29764``; ``clk_slice_trunk_0/A`` reads 126.9 ps
   * - port skew, tile
     - fail: the tile's ports spread over 45.4 ps at SS, but the tile's
       link registers of each slice over up to 70.1 ps (``u_slice6``, SS),
       75.5 ps (``u_slice1``, TT) and 79.4 ps (FF)
   * - flat timing, func
     - SS: setup -139.5 ps (``scan_in[1]`` to ``u_slice1``'s first scan
       flop), hold +7.6 ps; FF: setup +35.4 ps, hold -34.4 ps
       (``u_req_xbar.g_slice[2].ref_tick_reg`` to
       ``u_slice2/u_slice_in.link_ref_tick_reg``)
   * - flat timing, shift
     - could not run: the mean arrival over the tile's registers met clock
       pins without an arrival under the shift mode's case analysis (a NaN);
       the script now leaves those pins out
   * - port skew, flat
     - fail: the slices' own registers arrive 66 to 110 ps after the tile's
       link registers at slices 0, 1, 2, 3, 4 and 6, and within 18 ps at
       slices 5 and 7 (SS)
   * - Vt share
     - pass: SLVT is 1.8% of the slice's cells, 0.6% of the tile's and 1.6%
       flat
   * - outline
     - pass: slice at 51.7%, aspect 1.51, channels 12.0 um

Next
----

* The slice clock trunk is the first thing to mend. Six of the eight
  slices' registers arrive 66 to 110 ps after the tile's link registers in
  flat timing, and the trunk's own pins break the clock slew limit once
  routed. The worst FF hold misses (into slices 2 and 6, the latest) and the
  worst setup misses out of slice 1 agree with those offsets.
* The markers lie where the strip's buses meet the west column's west edge
  beside the channels, partly under the M8 straps whose via arrays leave the
  global route's overflow on M6. Which of the two causes them was not read.
* The tile has no repair stage on its routed database. The slice's repair
  stage routes the whole block again, which at the tile would take longer
  than the routing stage.
