Tile global route with its hold repair (run tile 18)
====================================================

Run tile 18 is ``make tile THREADS=8`` with every slice file given to make's
``-o``, on run slice 11's final views, as run tile 17 was. It started from
the clock tree stage on run tile 17's placed database. After each change
below, the build was stopped and started again at the stage that changed.

Changes from run tile 17, and why
---------------------------------

* **Clock tree nets named apart from their buffers** (commit ff0832e). The
  gate-level scan shift of run tile 17's hold-stage netlist did not compile:
  Icarus refused 23 names that the netlist declared both as an instance and
  as a net, ``clk_clone_0`` to ``15`` from the long clock net repair and
  ``clk_slice_trunk_0`` to ``6`` from the slices' clock trunk. Those nets now
  end in ``_net``. The slice's memory clock buffers had the same fault (net
  and buffer ``*_clock_buffer``), and their nets are now named ``*_clock``;
  run slice 11, built before those buffers, is not affected. The tree came
  out as in run tile 17: the top's registers spread over 78.5 ps at SS, the
  worst clock pin slew is 77.5 ps at SS, and the hold stage reads -75.5 ps of
  setup and +6.0 ps of hold.
* **Hold repair at global route inside one incremental route** (c2d0524).
  In run tile 17 the hold repair found 4,564 endpoints and printed no pass in
  89 minutes. A stack trace of the next slow step (below) showed the router
  in ``FastRouteCore::run`` under ``updateDirtyRoutes``: with overflow left,
  each incremental route runs the router's extra iterations again. The tile's
  hold repair now runs with the nets that it adds or changes estimated from
  placement, inside one incremental route. A first version repaired hold
  outside such a route and stopped with signal 11 in detailed placement, in
  the router's callback for the repair's new nets.
* **Cells locked around detailed placement** (702c723). With the hold
  repair fixed, the incremental route after it ran for over an hour (17:22 to
  after 18:22, stopped): detailed placement had set the location of all
  61,458 cells, so that every net was routed again, with the extra
  iterations. The tile now locks every cell that the repairs left in place
  and unchanged, as the repair stage on the routed database does, so that only
  new and resized cells move. Restarted so (from the global route, at 18:27),
  the stage locked 56,569 cells and legalized 4,889 (largest move 62.2 um,
  1% more wire length), but its incremental route, begun at 19:11, was still
  running half an hour later. A second stack trace found the router in
  ``getOverflow2Dmaze`` and ``check2DEdgesUsage`` under ``FastRouteCore::run``,
  the router's count of overflow over the grid's edges (0.57 um gcells over
  the whole tile). That the incremental route took longer than the full
  route's ten extra iterations (17 minutes with the whole route) suggests
  that each extra iteration works over the whole grid however few nets
  changed; the router's source was not read to confirm it. The run then
  ended by itself at 19:47, 36 minutes after the hold repair, with GRT-0232 (routing congestion too
  high) from that incremental route: the route's end had been called
  without ``-allow_congestion``, which only the full route had, so it had
  kept re-routing congested nets before giving up. The stage now passes
  ``-allow_congestion`` there too, as the repair stage on the routed
  database always did (7318c9f). Restarted so from the global route at
  20:15, the stage reached the same route (136 overflows) and first repair
  (-19.6 ps), locked the same 56,569 cells, and its incremental route after
  the hold repair took under a minute. On global-route parasitics after it,
  setup read -106.3 ps and hold -1.5 ps: the hold repair on placement
  estimates for its new nets left hold within 2 ps of zero, and setup fell
  as the first round's buffers got their wires, as on the slice. The run was
  stopped in the second repair round, so the stage has still written no
  database.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - hold stage (placement parasitics, SS and FF)
     - setup -75.5 ps, hold +6.0 ps
   * - global route, before repair
     - 136 overflows (M6 109, M2 5, M3 8, M4 4, M5 5, M7 5), 17 minutes
   * - repair of slew and load, then setup (global-route parasitics)
     - 682 buffers and 122 resizes on 754 nets; setup from -214.3 ps to
       -19.6 ps, one endpoint left (``u_slice1/scan_in[0]``), 29 minutes
   * - hold repair at SS and FF, 15 ps, new nets from placement
     - 4,580 endpoints under the margin, worst -73.6 ps
       (``u_req_xbar.g_slice[5].returned_port[0]_reg/SI``); 60 hold buffers
       and +15.0 ps after the repair, in 3 minutes
   * - incremental route after the hold repair
     - over an hour with every cell legalized (stopped), and 36 minutes with
       4,889, ended by GRT-0232; the stage wrote no database

That 60 buffers lift 4,580 endpoints from as low as -73.6 ps was not
explained. A hold buffer serves one endpoint on a scan hop, so either most
endpoints sat just under the 15 ps margin or the repair did not read the
global-route parasitics of the unchanged nets. Hold on global-route
parasitics after the incremental route decides it; the stage now reports it
after its first round.

Gate-level simulations on the hold-stage netlist
------------------------------------------------

``scripts/gatesim.sh`` ran on the netlist written from run tile 18's
hold-stage database, with run slice 11's final netlist for the eight slices.
This is not the final netlist that the issue's scan check names; the later
stages add buffers, fill, decap and antenna cells, but no scan flop.

* **Scan shift: pass.** Ten chains: eight of 6,752 or 6,753 flops, each
  through one slice's four chains (1,350 to 1,351 flops each) and 1,351 or
  1,352 of the top's own flops, one of 1,352 top flops, and one of 76 flops on
  ``reg_clk``. Every one of the top's 12,237 scan flops is on a chain. Each
  chain returned its pattern with no wrong bit (6,816 or 6,817 bits checked on
  the long chains). It took 86 minutes in Icarus.
* **Four-state reset: pass.** No control output is unknown after reset.

Grid trial
----------

The overflow lies in 0.57 um gcells at the M8 straps over the west column
of slices (for example x 52 to 69 um, y 212 to 241 um). The grid stacks a
via array of 20 rows and one column on each crossing of an M8 strap with an
M5 strap, 6,316 of them, each with an M6 landing of 0.12 x 1.54 um, which
cuts every M6 track under the strap's 1.6 um at each crossing. A trial on the
hold-stage database (``scripts/trial_grid_rows.tcl``, ``STEP=route``) rebuilt the
grid with at most two rows of cuts in each M5 to M8 array
(``add_pdn_connect -max_rows 2``) and routed it globally with the flow's
settings at 2 threads. With ``STEP=drop`` it ran the flow's own drop analysis of
VDD on both grids (``analyze_power_grid``, SS, the platform's default
sources and activity):

.. list-table::
   :header-rows: 1

   * - grid
     - global route, ten extra iterations
     - VDD drop, flow's analysis
   * - as built (20 rows of cuts)
     - 136 overflows (M6 109), 17 minutes (run tile 18's own stage, 8 threads)
     - average 119 mV, worst 1.08 V
   * - at most 2 rows of cuts
     - 56 overflows (M6 35), 3 minutes 41 seconds
     - average 277 mV, worst 1.11 V

The flow's drop figures are not credible as they stand: a worst drop above
the 0.63 V supply means that its sources or currents are not those of
sign-off, which reads 0.80% on the slice alone. Only their ratio is read
here: the shorter arrays more than double the average drop in that
analysis. Sign-off's drop analysis was not run on either grid, and the flow
keeps the full arrays. The remaining overflow of the trial lies at the same
places (x 49 to 58 um, y 212 to 249 um, and x 85 to 88 um, y 162 um).

Next
----

The tile's global-route stage, with congestion accepted at the end of its
incremental routes, is to run to the end and on into detailed routing. The grid trial
shows that the via arrays over the west column cause most of the overflow;
a grid that leaves M6 tracks under the straps has to be judged by
sign-off's drop analysis before the flow takes it.
