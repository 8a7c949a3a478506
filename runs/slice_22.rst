Slice routed on the south-edge floorplan (run slice 22)
=======================================================

Run slice 22 is ``make slice THREADS=10`` of commit 3e7cec0, in the build
folder of run slice 21, so that it started again from global route. Global
route repeated run slice 21 exactly (no overflow, +4.4 ps of setup and
+6.2 ps of hold at SS). The layout is the one of ``runs/slice_21.rst``.

.. image:: pmc_slice_22.png
   :alt: run slice 22 routed and repaired in two rounds: queue register files
         at the west, the four 128x64 register files along the south edge,
         the bond array at the east edge

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold (ps)
     - router markers
   * - global route
     - +4.4
     - +6.2
     - 
   * - detailed route, 10 rounds (97 min, peak 17.7 GB)
     - -57.1 (TNS -10,706, 721 endpoints)
     - -18.2
     - 433
   * - first repair round, routed again
     - -29.2 (TNS -2,533)
     - +4.2
     - 314
   * - second repair round, routed again
     - -4.3 (TNS -11.6)
     - +5.6
     - 276

The whole ``signoff run`` of the final layout (``-j 12``) fails routing,
slack and electrical, and leaves drc and lvs open:

* setup at SS -4.3 ps on 8 of 12,099 endpoints (worst
  ``u_scheduler.ready[5]_reg`` to ``u_scoreboard.g_bank[13].ras_wait[5]_reg``);
* 276 router markers, 229 of them in one window at x 20 to 40 um, y 80 to
  100 um, mostly on M2 to M4 (shorts, end-of-line keep-out, cut spacing);
* slew over 320 ps at 9 pins at FF (325.8 ps), and 3 ports that meet logic
  without a buffer (``grant_port[1]``, ``grant_valid``, ``ref_tick``);
* bench, mutants, gatesim, equivalence, clocks, ir, power, crossings and the
  other checks pass.

The cause of the marker cluster, the slew misses and the unbuffered ports
was not looked into. The project's own checks were not run on this layout.
