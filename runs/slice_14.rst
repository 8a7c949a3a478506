Slice on the head flow, to the end (run slice 14)
=================================================

Run slice 14 is ``make slice THREADS=6`` in a build folder of its own, on a
checkout of commit ff0832e: run slice 13's flow with the memory clock
buffers' nets named apart from the buffers (``flow/cts.tcl``; the netlist of
the head flow had declared each ``*_clock_buffer`` both as instance and as
net, which a Verilog reader refuses). It started from placement, on run
slice 13's synthesis and floorplan; the placement stage ran again because
its script had changed in the tile's branch only. It ran to the end: the
repair stage on the routed database, final outputs, GDS and views, then a
whole ``signoff run``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - hold stage (placement parasitics, SS and FF)
     - setup +5.5 ps, hold +6.0 ps
   * - global route and its repair (global-route parasitics, SS)
     - setup -21.2 ps, TNS -271.0 ps, hold +11.8 ps, no overflow
   * - detailed routing, ten rounds (1 hour 45 minutes at 6 threads)
     - 21,452 markers after the first round, then 6,829, 5,596, 933, 358,
       199, 126, 93, 56, 44 and 16, as in run slice 13; no antenna violation
   * - routed, from its extracted SPEF (SS and FF)
     - setup -27.8 ps, TNS -850.1 ps, hold -5.3 ps
   * - repair: sizing, Vt swaps and hold buffers
     - before their routing, setup +3.3 ps and hold +6.0 ps; 278 cells added,
       resized or moved and 640 nets routed again
   * - repair stage's routing (1 hour 39 minutes at 6 threads)
     - stopped once with DRT-1231 on ``u_queue1.g_entry[3].entry[4]_reg/SE``
       (``net705``, not touched by the repair), whose wires the stage
       destroyed and routed again, as in run slice 13; then 21,158 markers
       after the first round, 6,859, 5,843, 968, 255, 144, 120, 105, 73, 64
       and 17 after the last
   * - the 17 markers
     - 4 shorts, 7 metal spacing, 3 end-of-line keep-out, 2 cut spacing, 1
       end-of-line spacing; 12 of them at x 56 to 60 um, y 33 to 41 um (by the
       north end of the south write-data macro's pin side), 2 at the
       ``u_queue2`` macro's pin ``load_entry[94]`` (x 27.1 um, y 59.2 um) and
       one each at x 24.5, 65.2 and 56.3 um
   * - after the repair, from its extracted SPEF
     - setup -2.7 ps (TNS -7.4 ps), hold +2.8 ps

Sign-off
--------

``signoff run -j 6 signoff/pmc_slice.toml`` in the run's own checkout,
without ``--record``: SIGNOFF FAIL. The build folder lay outside the
project's tree, so the run compared no lock (``lock`` not applicable). Every
other check passed except these:

.. list-table::
   :header-rows: 1

   * - check
     - figure (run slice 11 in brackets)
   * - slack (fail)
     - setup -2.7 ps at SS, 7 of 11,635 endpoints, -7.4 ps in all, worst
       ``u_refresh_ctl.refresh_bank[0]_reg`` to ``u_scheduler.hit[20]_reg``
       (+0.9 ps); hold +3.2 ps at FF (+3.7 ps)
   * - routing (open)
     - 17 router markers (28)
   * - lvs (open)
     - 4 shorts: ``VDD`` to ``net6824``, ``_09312_`` to ``_09498_``,
       ``_10659_`` to ``_26698_``, ``net5346`` to ``net6825``, all at
       markers (4)
   * - clocks (open)
     - clock pin slew 71.4 ps at TT against 60 ps, 3 of 5,401 pins, worst
       ``u_rob.g_tag[27].value[1]_reg/CLK`` (78.3 ps, 18 pins); port skew
       26.9 ps
   * - record (fail)
     - wire length 324,400 um against the recorded 315,730 um, outside the
       2% tolerance

Static drop 0.80% (5.04 mV), the deck, the electrical checks, the bench,
coverage, mutants and the gate-level simulations pass. The slice has 37,659
placed cells, 5,358.9 um2 of cells, at 51.9% utilization; power 56.5 mW.

Run slice 11 stays the slice of record: run slice 14 clears 11 markers and
15 of the clock pins over the TT limit, which the memory clock buffers were
for, but misses setup by 2.7 ps and keeps 4 LVS shorts. Its repair stage
left setup at -2.7 ps where run slice 11's reached +0.9 ps; the 7 endpoints
were not repaired further.

Own checks
----------

``scripts/own_checks.sh slice`` on the sign-off run's netlist and
parasitics, in the run's own checkout: every check passes.

* Scan shift through the four chains and the four-state reset simulation
  pass.
* Clock slew at every clock tree pin, both modes: worst 77.4 ps at SS
  (``clkbuf_leaf_17_clk_tree_regs/A``), 71.4 ps at TT and 70.5 ps at FF,
  against 100 ps. Run slice 11 fails this check with 106.9 ps at FF on the
  inputs of six leaf buffers.
* Port skew: 26.8, 20.4 and 17.4 ps at SS, TT and FF, against 56 ps.
