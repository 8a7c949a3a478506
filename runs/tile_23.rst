Tile with a repair stage on its routed database (run tile 23)
==============================================================

Run tile 23 is ``make tile THREADS=8`` in a checkout of commit 753ab5d with a
build folder of its own that held a copy of run tile 22's, on run slice 11's
final views, with every slice file and the tile's synthesized netlist given
to make's ``-o``. The stamps of every stage through detailed routing equalled
run tile 22's, so make started at the new repair stage and went on through
the final step, GDS and the three timing views, in 104 minutes. Run tile 23
is therefore run tile 22 with the repair stage on its routed database.

Changes from run tile 22, and why
---------------------------------

* A repair stage on the routed tile (519c90b, 753ab5d), as the slice has had:
  slew and load repair, setup repair by sizing and Vt swaps, hold buffers,
  timed from the extracted SPEF with SS and FF loaded, then detailed routing
  of the changed nets in a session of its own. Run tile 22 missed setup by
  66.4 ps and hold by 26.4 ps at sign-off and had 40 pins over the slew
  limit.
* The repair stage reads the extracted parasitics before the SDC (753ab5d).
  A first start at 519c90b read the SDC first, and its hold repair saw -7.2
  ps where sign-off had read -26.4 ps. The SDC's port budgets take as
  reference the register clocked nearest the mean arrival, chosen when the
  SDC is read. With estimated wires the session chose
  ``u_req_xbar.g_slice[7].fields[61]_reg``, where sign-off had chosen
  ``u_port_in2.g_entry[4].payload[67]_reg``. A probe session on run tile 22's
  routed database then read +8.3 ps of hold at SS on
  ``acc3_req_wdata[2]``, which sign-off read at -26.4 ps. That start was
  stopped in its routing, and the stage was run again from the start.

Figures
-------

The repair stage's report (``reports/5_eco.txt``, extracted parasitics, SS
and FF loaded):

.. list-table::
   :header-rows: 1

   * - step
     - setup
     - TNS
     - hold
   * - routed (run tile 22's database)
     - -66.4 ps
     - -189.0 ps
     - -27.0 ps
   * - after slew and load repair (32 buffers on 56 nets)
     - -35.5 ps
     - -39.1 ps
     - -27.0 ps
   * - after setup repair (100 cells resized, 81 of them to another Vt) and
       200 hold buffers, before legalization
     - -18.0 ps
     - -100.7 ps
     - +6.0 ps
   * - after legalization and routing of the 1,124 changed nets
     - -53.3 ps
     - -432.9 ps
     - +0.7 ps

Legalization of the 542 added, resized or moved cells moved one by 57.4 um.
Detailed routing of the changed nets took 89 minutes at 8 threads (peak 32.6
GB) with 4,594, 593, 523, 23, 2, 1, 1 and 0 markers after its rounds, so
the routed tile has no router markers.

.. image:: pmc_tile_23.png

Sign-off
--------

``signoff run -j 4 signoff/pmc_tile.toml`` (every check) in the run's own
checkout, and ``--only drc -j 8`` with an output folder of its own. The
build folder lay outside the project's tree, so no lock was compared.

.. list-table::
   :header-rows: 1

   * - check
     - run tile 23 (run tile 22 in brackets)
   * - slack (open)
     - setup -53.3 ps at SS, 21 of 25,916 endpoints, -0.422 ns in all, worst
       ``u_port_in2.g_entry[4].address[2]_reg`` to
       ``u_req_xbar.g_slice[6].fields[44]_reg`` (-66.4 ps on 5 endpoints);
       TT and FF pass; hold passes at every corner: +6.2 ps at SS, +11.5 ps
       at TT, +4.7 ps at FF (-26.4 ps at SS)
   * - electrical (open)
     - 34 pins over 320 ps of slew at SS, 15 at TT, 14 at FF, worst
       ``u_req_xbar.g_slice[5].fields[97]_reg/SE`` at 531.3 ps (40 at SS,
       worst 722.9 ps); no load over its limit
   * - ir (open)
     - 5.28% on VDD (33.3 mV in ``u_slice3``, x 254.6 um, y 304.8 um) and
       4.27% on VSS (26.9 mV in ``u_slice7``, x 254.4 um, y 56.2 um), with
       483 mW drawn (2.47% and 2.24% with 31.4 mW, the slices left out)
   * - clocks (open)
     - clock pin slew 74.0 ps at TT at
       ``u_rsp_xbar.grant_port[12]_reg/CLK``, 1 of 12,237 pins over 60 ps
       (73.4 ps); port skew passes
   * - drc (open; ``--only drc``)
     - 1 of 4 items: M4.W.3, 264 markers at the slice grid's vias onto the
       register files' M4 supply pins in run slice 11's layout, on the 324 of
       1,617 windows drawn (2 of 5 items: the same, and M4.S.2 twice at the
       strip's routing markers)
   * - routing (pass)
     - no rule violation (17)
   * - lvs (pass)
     - no short, open or port miss (5 shorts)
   * - gatesim (pass)
     - 24 of 24 (24 of 24)

Design, bench, coverage (100% of 839 lines and 354 branches), mutants (28 of
30 and 16 of 20 control mutants), rtl, size, placement, structure, grid,
equivalence, crossings, macros, power (482.6 mW, 451.1 mW of it in the
slices), corners, parasitics, sdc, constrained, exceptions and goals pass.
``levels`` stays open, since run slice 11's whole run predates the
scheduler's change after the freeze, and ``record``, since
``runs/signoff.csv`` has no row for the tile. The verdict was SIGNOFF FAIL:
beyond the open items it failed only the pending rows of routing and LVS,
under which nothing failed any more; those rows have since been removed, so
every miss now stands in ``signoff/pending``. The placed instances number
62,008 with 10,426.9 um2 of cells, at 82.5% of the core with the slices.

The drop rose because this run counted the slices' power: the power check
took each ``pmc_slice`` at the 56.38 mW of the slice's own sign-off run (run
slice 11), 483 mW in all, as runs tile 19 and 20 and the grid trials of
``runs/tile_grid_trials.rst`` had. Run tile 22's partial run had noted that
the slices drew only what their Liberty states, and its analysis carried
31.4 mW, so its 2.47% and 2.24% understated the drop. The new figures match
the trial of run tile 22's grid changes on run tile 20's layout (5.3% and
4.3%); the trials that reached 1.72% and 1.80% add a denser M8 on the slices'
mid-height rows and wider M9, which are not in the flow.

Why the repair's setup came back
--------------------------------

The repair's figures before routing were taken before legalization. Three
kinds of added cell then drove long wires:

* ``wire38835`` (BUFx16f), a buffer of the slew repair, drives 134.7 ps of
  wire into ``u_req_xbar.g_slice[6].fields[44]_reg/D`` on the worst path
  (404 ps of slew at the pin).
* ``wire38832`` (BUFx24), another, stands at x 115.5 um, y 238.1 um, in the
  channel between slices 2 and 4, and drives the scan enable of 14
  ``u_req_xbar.g_slice[5].fields`` registers at x 41 um in the strip, 75 um
  to the west: 531 ps of slew at their SE pins.
* Hold buffers (HB4xp67, ``hold39208`` and others) drive the pass-through
  station's ``pass_out`` registers with up to 431 ps of slew.

The scan enable net behind ``wire38832`` is routed over 215 um, where the
half-perimeter of its 14 cells' origins is 129 um, and the hold buffer's net into
``pass_out[195]`` over 102 um. A trial of the repair alone on the same
database, with flow/eco.tcl changed to run its repair and legalization
twice (4 threads, not routed and not committed), reached -7.1 ps (TNS -9.9
ps) and +6.0 ps before routing; its second slew repair found nothing, since
the estimates, legalized or not, do not see the router's detours. A second
repair on the routed and extracted database, with its own routing, would see
them; the stage does not have one yet.

Own checks
----------

The project's own checks, one by one as ``scripts/own_checks.sh all`` runs
them, on the sign-off's netlist and parasitics with run slice 11's, in the
run's own checkout.

* Clock slew passes at every corner and mode: worst 94.3 ps at SS at
  ``clkbuf_leaf_2_clk_tree/A``.
* Port skew fails at SS by 0.5 ps: widest spread 56.5 ps in ``u_slice4``'s
  link registers against 56 ps (run tile 22: 55.4 ps); 46.8 ps at TT and
  44.5 ps at FF pass.
* Vt share passes: SLVT 1.8% of the slice's cells, 2.5% of the tile's and
  2.0% flat. Outline passes.
* Flat timing, func SS: setup -56.6 ps, hold +9.9 ps (run tile 22: -72.1 ps
  and -12.9 ps).
* Flat timing, func FF: setup +107.9 ps, hold -0.3 ps (the link flops of
  ``u_req_xbar.g_slice[2]`` into ``u_slice2``; run tile 22: -10.2 ps). Shift
  SS (setup +865.1 ps, hold +15.1 ps) and shift FF (setup +983.2 ps, hold
  +5.3 ps) pass. The worst func SS paths are ``pass_in[195]`` and
  ``pass_in[226]`` into the pass-through registers behind the stage's hold
  buffers (-56.6 and -54.4 ps), ``u_port_in2`` into
  ``u_req_xbar.g_slice[6].fields[44]_reg`` (-53.3 ps) and ``scan_in[5]``
  into ``u_slice5``'s first scan flop (-48.9 ps).
* Flat port skew fails at SS: slices 0, 2 and 6 of the west column are
  clocked 57.9 to 66.4 ps after the mean of the tile's link registers, and
  the ports' clk group spreads over 82.7 ps; at FF 49.3 to 55.7 ps and 64.7
  ps.
* The four-state reset simulation passes on the run's netlist, and the scan
  shift simulation passes all ten chains (12,237 of 12,237 tile scan flops,
  eight chains of 6,752 or 6,753 flops through the slices).
