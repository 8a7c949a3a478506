Tile on the head flow, with the channels' grid mended (run tile 22)
===================================================================

Run tile 22 is ``make tile THREADS=8`` in a checkout of commit 179819c with a
build folder of its own, on run slice 11's final views, with every slice file
and the tile's synthesized netlist given to make's ``-o``. The tile's
synthesis would give the same netlist (checked byte for byte on commit
994ba08), so run tile 20's was reused. The run went from the floorplan
through GDS and the three timing views in 4 hours 12 minutes. A partial
``signoff run`` then read the result (below).

Changes from run tile 20, and why
---------------------------------

* Scan ports of chains 0 to 5 at their slices' rows (16798ec): run tile 20's
  only setup miss at the end of its global route was ``scan_in[3]``, from a
  port at the south end of the west edge to ``u_slice3``.
* The rails' M2 to M5 via stacks with their M3 and M4 pads on the routing
  grid (5cbef3a).
* Signal wires estimated at global route with the extracted capacitance, 1.27
  times the platform's (b349720): sign-off had read 104 ps less slack than
  the stage's estimate on run tile 20's 40 worst paths.
* Eight rounds of detailed routing (7d8e59b).
* No slice halo in y in the grid, so that the channels' VDD M5 straps reach
  the top channel row's VDD rail, and a second M5 pair in every 10.8 um east
  of the strip (179819c). On run tile 20's placement, these two changes alone
  took the drop from 12.3% to 5.3% on VDD and from 5.3% to 4.3% on VSS
  (``runs/tile_grid_trials.rst``, trials halo_y0 and halo_y0_chm5, with the
  pair every 2.7 um there).

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - run tile 20
     - run tile 22
   * - hold stage (placement parasitics, SS and FF)
     - setup -123.0 ps, hold +6.0 ps
     - setup +4.0 ps, hold +6.0 ps
   * - global route overflow
     - 1 (M6)
     - 0
   * - slew and load repair at global route
     - 585 buffers, in under 13 minutes with the setup repair
     - 1,459 buffers and 581 resized cells, 33 minutes
   * - first setup repair on global-route parasitics
     - to -188.4 ps
     - from -209.3 ps (TNS -50.3 ns, 631 endpoints) to -163.3 ps, 33
       minutes
   * - hold buffers at global route
     - 2,652
     - 2,000
   * - end of the global route stage (global-route parasitics, SS and FF)
     - setup -188.4 ps (TNS -204.1 ps), hold +15.0 ps, 33 minutes
     - setup -161.1 ps (TNS -436.0 ps), hold +15.0 ps, 86 minutes
   * - markers after each round of detailed routing
     - 32,029, 6,960, 5,616, 392
     - 31,218, 6,566, 5,648, 485, 144, 59, 18, 17
   * - detailed routing time, peak memory
     - 80 minutes at 12 threads, 34.1 GB
     - 133 minutes at 8 threads, 32.4 GB

Each buffer that the slew and load repair adds at global route has its net
routed again before the next (a stack sample found the repair in the
router's update of its changed nets), so with the extracted capacitance the
repair took 33 minutes where run tile 20's took a few.

16 of the 17 markers lie within 1.5 um of x 41.5 um, y 195.3 um, in the
strip's east edge, on M2 to M4 (6 shorts, 9 end-of-line keep-out, 2
end-of-line spacing); the other is a short on M2 at x 46.7 um, y 115.7 um.

.. image:: pmc_tile_22.png

Sign-off
--------

``signoff run -j 4 signoff/pmc_tile.toml --only size,equiv,structure,
crossings,placement,macros,grid,routing,antenna,power,ir,lvs,corners,
parasitics,slack,clocks,electrical,sdc,constrained,exceptions`` in the run's
own checkout (36 minutes), then ``--only drc,gatesim`` with an output folder
of its own. Gatesim passed in 14 minutes; the deck had drawn about 200
windows after 80 minutes (run tile 20's drew 324 in 72) and was stopped
unfinished, so run tile 22 has no DRC figures. The function group's other checks (design, bench, coverage,
mutants), ``rtl`` and the project group were not run on this layout; the
tile's RTL and bench are those that ``make ci`` passed on a6a5309. The build
folder lay outside the project's tree, so no lock was compared.

.. list-table::
   :header-rows: 1

   * - check
     - run tile 22 (run tile 20 in brackets)
   * - slack (open)
     - setup -66.4 ps at SS, 5 of 25,916 endpoints, -0.189 ns in all, worst
       ``u_slice1/rsp_data[120]`` to ``u_rsp_xbar.g_port[0].arrival[120]_reg``
       (-125.2 ps, 371 endpoints, -12.66 ns); +151.3 ps at TT; hold -26.4 ps
       at SS (109 endpoints, -0.971 ns), -13.7 ps at TT, -11.8 ps at FF, worst
       ``acc3_req_wdata[2]`` to ``u_port_in3.g_entry[4].payload[2]_reg`` (hold
       -26.1 ps at FF)
   * - routing (open)
     - 17 violations: 9 end-of-line keep-out, 6 shorts, 2 end-of-line
       spacing (383)
   * - lvs (open)
     - 5 shorts between signal nets, none to a supply (41, VDD to VSS among
       them)
   * - electrical (open)
     - 40 pins over 320 ps of slew at SS, 15 at TT, 20 at FF, worst
       ``u_rsp_xbar.g_port[0].arrival[120]_reg/D`` at 722.9 ps; no load over
       its limit (229 pins at SS, 5 to 7 loads over)
   * - ir (open)
     - 2.47% on VDD at ``clk_trim33947`` (x 28.0 um, y 204.9 um) and 2.24% on
       VSS at ``clk_trim33938`` (x 31.8 um, y 204.7 um), both in the strip
       (12.3% and 5.3%)
   * - clocks (fail)
     - clock pin slew 73.4 ps at TT at ``u_rsp_xbar.grant_port[12]_reg/CLK``,
       1 of 12,237 pins over 60 ps; port skew passes (passed)
   * - gatesim (pass)
     - 24 of 24 (24 of 24)

The drop figures understate: this partial run's power check noted that the
slices drew only what their Liberty states, and it carried 31.4 mW, where
runs tile 19 and 20 had counted each slice at the 56.38 mW of its own run.
Run tile 23's whole run, on the same grid with the slices counted, read
5.28% and 4.27% (``runs/tile_23.rst``).

Size, placement, structure, grid, equivalence, crossings, macros, power
(31.4 mW), corners, parasitics, sdc, constrained and exceptions pass. The
placed instances number 61,561 with 10,374.6 um2 of cells, at 82.5% of the
core with the slices.

The worst setup path runs from ``u_slice1`` (x 191.6 um, y 373.0 um) west
and south to its select logic at x 19 to 43 um, y 121 to 161 um, and a
BUFx3 (``place24060``, y 150.7 um) then drives 220 um of wire north to
``u_rsp_xbar.g_port[0].arrival[120]_reg`` at y 370.4 um: 237.7 ps of wire
delay and the 722.9 ps slew above. Port 0's select logic serves all eight
slices and lies near their middle, while the arrival registers lie near the
north. The hold misses are input paths: the acc3 write-data inputs are
timed against their port's reference register, and ``u_port_in3``'s
``g_entry[4]`` registers are clocked later than it.

Own checks
----------

The project's own checks, one by one as ``scripts/own_checks.sh all`` runs
them, on the sign-off's netlist and parasitics with run slice 11's, in the
run's own checkout; the scan shift and four-state reset simulations were not
run on this layout.

* Clock slew passes at every corner and mode: worst 94.3 ps at SS at
  ``clkbuf_leaf_2_clk_tree/A`` (run tile 20: 5 pins over 100 ps, worst
  135.1 ps).
* Port skew passes: widest spread 55.4 ps at SS in ``u_slice4``, 46.3 ps at
  TT, 45.0 ps at FF, against 56 ps (run tile 20: 64.0 ps at SS).
* Vt share passes: SLVT 1.8% of the slice's cells, 2.4% of the tile's and
  1.9% flat. Outline passes.
* Flat timing, func SS: setup -72.1 ps (TNS -326.1 ps), hold -12.9 ps. The
  worst setup paths are ``u_slice1``'s responses to port 0's arrival
  registers, ``scan_in[5]`` and ``scan_in[3]`` into their slices' first scan
  flops (-48.6 and -31.1 ps against the functional mode's input budget), and
  ``u_req_xbar.g_slice[7].cfg_valid_out`` into ``u_slice7`` (-36.9 ps).
  Run tile 20: -338.8 ps.
* Flat timing, func FF: setup +108.4 ps, hold -10.2 ps (the link flops of
  ``u_req_xbar.g_slice[2]`` into ``u_slice2``); shift FF: hold -6.1 ps
  (``u_req_xbar.g_slice[4].req_valid_reg`` into ``u_slice4``); shift SS
  passes (setup +865.2 ps, hold +15.1 ps).
* Flat port skew at SS fails: the west column's slices 0, 2 and 6 are clocked
  57.7 to 66.0 ps after the mean of the tile's link registers (run tile 20:
  61 to 84 ps), and the ports' clk group spreads over 81.9 ps. At FF it
  fails too: 49.1 to 55.3 ps at the same slices, and 64.4 ps over the
  ports' clk group.
