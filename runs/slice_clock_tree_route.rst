First clock tree and routing of pmc_slice
=========================================

Run slice 6 takes the slice from placement to routed GDS for the first time.
Four attempts at the clock tree and global route stage each stopped on a
problem that changed a script or the RTL before the next one. All figures are
at SS in the func mode with ``scan_en`` free. They rest on the register files'
typical-only views, so they are estimates.

Scan enable in the flow
-----------------------

With ``scan_en`` free for the first time after placement, the repair started
from -31,264 ps at the ``SE`` pins: the enable's net had never been buffered,
since the placement stage held it at 0 by case analysis. The enable is now free
from placement on, so that its net is buffered, and its own paths are false in
the flow only (``flow/scan_timing.tcl``). The enable switches only between
100 MHz shift cycles and is held constant in each sign-off mode.

Clock gate on the open-row registers
------------------------------------

After the tree, the worst paths ended on the scoreboard's row gates::

    1342.74 ^ u_scoreboard.g_bank[1].u_row_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)
    -112.21   slack (VIOLATED)

A gate's clock pin arrives about 110 ps ahead of its registers, and the
enable, the scheduler's same-cycle activate decision, needs the whole cycle.
The open-row registers now take a load enable (commit 6378783). The 16 gate
enables were the only misses beyond 34 ps.

Tree and repair settings
------------------------

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - result
   * - 1
     - BUFx4, x6f and x12f in the tree, BUFx12f root
     - register latency 257 to 315 ps; run stopped on the gate enables
   * - 2
     - BUFx4 root
     - the tree used BUFx4 on its trunk, slew 138 ps on a branch; discarded
   * - 3
     - BUFx12f only, a BUFx12f at the clock pin
     - port slew 26 ps; WNS -22.3 ps after repair, 33 endpoints
   * - 4
     - clock gates upsized from x1 to x4
     - slew at the gate outputs within the limit; same WNS

Setup repair with the slow and fast corners loaded did not finish one pass
in 10 minutes, on two tries. Setup is now repaired with SS alone, and hold in
a stage of its own with SS and FF (``flow/hold.tcl``). With a 12 ps margin and
plain buffers, hold repair inserted 5,815 buffers (+6.0% cell area), most of
them on scan hops. With the kit's hold buffers (HB1xp67 and larger, barred by
the platform's ban on weak cells) and a 6 ps margin it inserted 1,753.

Global route
------------

With the platform's 25% layer reserve, five rounds left 1,359 overflows, 1,052
of them on gcells of zero capacity over the write data macros. The east-west
traffic between the reorder and write data pockets has only the 36 um band
between the north and south macros. With a 15% reserve the route converged to
no overflow (M2 48.7%, M3 51.3%, M4 31.1%, M5 19.2%).

Clock nets first routed on M2 and up. They now keep to M4 and M5, like the
platform's default, although setup on global-route parasitics was no better
for it. The worst path runs from a bank timer through the refresh controller's
choice of bank::

     287.1 ^ u_scoreboard.g_bank[7].activate_zero_reg/CLK
    1573.1 v u_refresh_ctl.refresh_bank[1]_reg/D
    -244.3   slack (VIOLATED)

WNS went from -22.3 ps on placement parasitics to -280.8 ps on global-route
parasitics, TNS -35,915 ps over 851 endpoints, mostly the refresh controller's
target and bank registers and the scheduler's ready flags. One pass of setup
repair on global-route parasitics ran 15 minutes without a result, so the
stage no longer repairs setup and the misses go to the routed database.

Detailed routing started with fill and decap in place and had 31,626 markers
after its first round, 17,137 after the second, 8,497 after the fifth and
7,191 after the seventh, 11 to 23 minutes a round on 8 threads. It fell by
only about 650 markers a round at the end and was stopped. The likely cause
is the density of 57% with fill on four routing layers, which the larger
outline at 52% should relieve. It had not converged, and no GDS, views or sign-off run of the slice exist yet.
``pmc_slice_route.png`` shows the database after global route.

RTL trials on the late paths
----------------------------

Two RTL variants were built through the tree and probed at global route
(SS, probe on the tree database, 40 rounds at the 15% reserve). Neither is
in the RTL.

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - WNS after tree and repair (ps)
     - WNS at global route (ps)
     - TNS at global route (ps)
   * - as built (run slice 6)
     - 33,002
     - -22.3
     - -209.6
     - -27,519
   * - refresh controller computes both outcomes of the issue, one-hot bank
       and load-port copies, early write-data read address
     - 34,065
     - +0.1
     - -295.7
     - -144,220
   * - as above, and each window entry matches the winner's bank through
       registered pairs
     - 35,820
     - +6.1
     - -631.7
     - -506,459

Both variants matched the original cycle for cycle over every slice bench
test, but the misses moved to the scoreboard registers fed by the scheduler's
ready flags, and the second variant congested the global route. The
choose-and-update loop from the ready flags through the scoreboard back to
the ready flags, in one cycle, is the slice's timing limit. Closing it needs
a change to the scheduler's structure, which the plan's review has to see
first.

Not checked here: hold at FF after routing, which the sign-off run measures.
