First placements of pmc_slice
=============================

Four placements of the complete slice RTL (``WINDOW_DEPTH`` = 6) set the cell
choice and the constraints that the placement stage repairs against. All
figures are at the SS corner in the func mode, with placement parasitics and
ideal clocks, from ``build/pmc_slice/reports/3_place.txt``. They rest on the
typical-only views of the register files, so they are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - change
     - WNS (ps)
     - TNS (ps)
     - cells
     - cell area (um2)
   * - 1
     - A
     - first placement, LVT and RVT open to repair, ``scan_en`` free
     - -148.2
     - -72,019
     - 32,906
     - 4,712
   * - 2
     - A
     - RVT closed to repair
     - -43.7
     - -1,478
     - 32,583
     - 4,685
   * - 3
     - B
     - repair in the func mode
     - -1.9
     - -8.8
     - 31,696
     - 4,518
   * - 4
     - B
     - as run 3, with ``scan_en`` free
     - -36.7
     - -3,482
     - 32,274
     - 4,634

Netlist A is the first synthesis (4,124 um2 of cells). Netlist B comes from a
later checkout of the RTL (4,069 um2). Run 4 was made after run 3 to separate
the effect of the constraints from that of the RTL.

RVT in repair
-------------

The RVT libraries are read because the SDC drives the inputs from
BUFx2_ASAP7_75t_R. Repair then used them freely, and run 1 put slow RVT cells on
the choose-and-update path::

     5   14.1  178.5  132.4  132.4 ^ u_scheduler.ready[4]_reg/QN (SDFHx1_ASAP7_75t_L)
     7   11.2  101.8   92.2  224.7 v _31885_/Y (INVx2_ASAP7_75t_R)
    11   10.1   36.4   79.5  304.1 v place5576/Y (BUFx5_ASAP7_75t_R)
   ...
                            -148.2   slack (VIOLATED)

The placement stage now marks every RVT cell as don't use, so that LVT stays
the default Vt. On the same netlist the worst slack improved by 104 ps and the
total by 98%.

Repair in the func mode
-----------------------

Run 2 repaired against the flow SDC, which leaves ``scan_en`` free. Its worst
endpoints were then the SE pins of the scan flops, timed at the functional
period with the link's input budget of 555 ps, and repair stopped on them::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
        final |      72 |     206 |      125 |     59 |     0 |    +0.2% | -117.384 |     -297.5 |  -182510.9 |   2752 | u_rob.g_tag\[81\].value\[1\]_reg/SE

``scan_en`` is held low in the func mode and shifts at 10 ns, so that path is
no functional path. The placement stage now reads
``constraints/pmc_slice_func.sdc``, and repair_design still buffers the enable
for slew and capacitance. Hold repair after the clock tree is where the shift
paths need ``scan_en`` free. In run 3 repair started from -45.5 ps on 258
endpoints and reached +0.9 ps before legalization, which cost 2.8 ps. On the
same netlist, run 4 with ``scan_en`` free ended 35 ps worse.

Worst paths
-----------

The remaining paths all run from the refresh bank register through the
oldest-ready pick into the readiness of the window entries, which is the
choose-and-update path of the plan. The worst is 37 cells deep, and seven
buffers that placement put on high-fanout nets of the pick add 300 ps of it.

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - startpoint
     - endpoint
   * - -1.9
     - ``u_refresh_ctl.refresh_bank[0]_reg``
     - ``u_scheduler.ready[5]_reg``
   * - -1.3
     - ``u_refresh_ctl.refresh_bank[0]_reg``
     - ``u_scheduler.ready[17]_reg``
   * - -1.3
     - ``u_refresh_ctl.refresh_bank[0]_reg``
     - ``u_scheduler.ready[0]_reg``
   * - -1.0
     - ``u_refresh_ctl.refresh_bank[0]_reg``
     - ``u_scheduler.ready[22]_reg``

Run 3 meets the placement target of -56 ps with 54 ps to spare, but the clock
tree and routing will take part of that. SLVT, which may reach 25% of the
cells, is not yet used.

Run 5, on the RTL of a third checkout (4,156 um2 of cells, 5,401 flops), gave
-2.0 ps and -13.4 ps with the flow of run 3. Its worst paths start at the open
row state (``u_scheduler.open[0]_reg``) and end in the same readiness flops.

Units
-----

The units fall where global placement puts them, with no region. The mean
position of each unit's flops in run 5, against a core centred at (61, 53) um:

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - x (um)
     - y (um)
   * - ``u_slice_in``
     - 270
     - 10.0
     - 70.5
   * - ``u_slice_out``
     - 144
     - 4.6
     - 28.3
   * - ``u_queue0`` to ``u_queue3``
     - 4 x 288
     - 17 to 32
     - 17 to 22
   * - ``u_scheduler``
     - 696
     - 55.5
     - 33.9
   * - ``u_scoreboard``
     - 817
     - 34.8
     - 87.5
   * - ``u_refresh_ctl``
     - 81
     - 67.9
     - 97.9
   * - ``u_bond_if``
     - 736
     - 105.7
     - 81.7
   * - ``u_rob``
     - 1,714
     - 96.8
     - 37.6

The windows sit south of the queue macros and the scoreboards north-west of the
scheduler, so the choose-and-update loop spans about 55 um of the slice's
height.

Not checked
-----------

Hold is not judged before the clock tree. Global routing was not run in this
stage. A rerun of run 3 from an unchanged netlist gave the same figures to the
tenth of a picosecond.
