Slice closing repair round (run slice 23)
=========================================

Run slice 23 is ``make slice THREADS=12`` of commit 0c20089 in the build
folder of run slice 22, so that it started from run slice 22's routed and
twice repaired database ``5_eco2.odb`` with the closing round ``5_eco3``
(``flow/eco_close.tcl``). The RTL and every stage before it are those of run
slice 22.

.. image:: pmc_slice_23.png
   :alt: run slice 23 after the closing round: queue register files at the
         west, the four 128x64 register files along the south edge, the bond
         array at the east edge

Run slice 22's sign-off had failed on three things that the round mends.
Three inputs (``grant_port[1]``, ``grant_valid``, ``ref_tick``) met a flop or
a gate with no buffer between, since the slice's placement buffers no port
and the repairs had given these no buffer. The round puts a ``BUFx2`` at each
such port in the database, since the resizer inserts none in front of a
single load on a port's net (RSZ-3017); inverters and hold buffers count as
buffers, as at sign-off. ``net6420`` (a ``BUFx10`` driving 103 loads) reached
325.8 ps of slew at FF in the sign-off timer, where the flow's timer, with
both corners loaded on its own extraction, read 230.7 ps at FF and 316.8 ps
at SS. The slew repair now keeps a margin of a tenth of the limit, which
split two nets. Setup is repaired again with the same margin as the rounds.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold (ps)
     - router markers
   * - run slice 22, second round routed
     - -4.3 (TNS -11.6)
     - +5.6
     - 276
   * - closing round, repaired on estimates
     - +12.2
     - +6.0
     -
   * - closing round, routed (45 min at 12 threads, peak 18.5 GB)
     - +10.8
     - +6.0
     - 138

The round changed 77 cells and routed 201 nets again. The router went from
2,587 markers after its first pass to 138 after the tenth, 121 of them in x 30
to 40 um, y 80 to 100 um, mostly M2 to M4 shorts and end-of-line spacing.

A first try of the round also gave a site of room on either side to the 3,002
cells around the six 5 um squares that held 8 or more of run slice 22's
markers, and routed again every net that those markers named (2,626 nets in
all). Its router stood at 21,564 markers after the first pass and 3,630 after
the seventh, where run slice 22's second round had 597, and it was stopped
there. The markers come from wiring that crosses the scheduler's corner of
the core (x 30 to 60 um, y 80 to 110 um) at two to three times the core's
mean length on every layer from M2 to M5, with 46% of the area in cells, so
spreading the cells there adds wire where there is least room.

The whole ``signoff run`` of the final layout (``-j 8``, out
``build/signoff/pmc_slice``) ends SIGNOFF FAIL with 24 checks passed, routing
and record failed, and drc and lvs open::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   FAIL  routing      4 of 20 items passed
   OPEN  lvs          6 of 7 items passed
           fail shorts: 26 shorts
   OPEN  drc          3 of 4 items passed
           fail rule/M4.AUX.3: 12 of 'M4 may not bend' at (21.32, 37.06) ...
   FAIL  record       15 of 21 items passed

* setup +10.8 ps at SS (worst ``u_queue3.u_ram.u_macro`` to
  ``u_scheduler.ready[11]_reg``), +198.0 ps at TT and +294.0 ps at FF; hold
  +21.1 ps at SS, +12.1 ps at TT and +5.0 ps at FF;
* electrical passes: no port without a buffer, no slew over the limit;
* routing: 138 markers and 38 shorts, lvs 26 shorts, all at the markers;
* drc: M4.AUX.3, 12 markers at the grid's vias onto ``u_queue3``'s supply pin;
* record: the figures of ``runs/signoff.csv`` were those of run slice 19 on
  the RTL before the repairs (cell area 5,361.6 against 5,736.9 um2, 32,993
  against 36,133 synthesized cells); a second whole run with ``--record``
  (out ``build/signoff/pmc_slice_rec``) writes run slice 23's figures;
* bench, coverage, mutants, gatesim, equivalence, clocks, crossings, ir and
  power pass.

The project's own checks (``scripts/own_checks.sh slice`` on the run's
netlist and parasitics) pass the scan shift simulation through the four
chains, the four-state reset simulation and port skew (34.0, 29.6 and 29.2 ps
at SS, TT and FF), and fail clock slew: 11 of 8,687 clock pins over 100 ps at
every corner and mode, all inputs of leaf buffers on the tree's trunk (worst
``clkbuf_leaf_6_clk_tree/A``, 130.1 ps at SS, 134.7 ps at FF). Run slice 19
had 95.6 ps; its clock nets kept their non-default rules, which the slice's
flow takes off before global route since commit 612b36a.

A trial global route of run slice 22's hold-stage database (clock rules off,
as in the flow), with layer reserves of 0.5 on M2, 0.35 on M3 and 0.2 on M4
and M5 in place of the flow's 0.15, kept 614 overflow after 30 extra
iterations (339 on M2, 260 on M4). Of them, 597 lie in 591 cells of the
congestion report, most at the west side of the write data register files
(x 60 to 70 um, y 0 to 50 um: 300) and beside the queue register files, and only
17 in the scheduler's corner. A uniform reserve therefore does not single out
the corner where the router's markers gather. The trial was run by hand and is not
part of the flow.

With the slice's routing rows of ``signoff/pending`` keyed to every rule and
layer, a ``signoff run --only routing`` of the same layout shows routing open
instead of failed.
