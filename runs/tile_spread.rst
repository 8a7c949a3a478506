Spread placement of the tile (run tile 17)
==========================================

Run tile 17 is ``make tile THREADS=8`` with every slice file given to make's
``-o``, so that the tile is built on run slice 11's final views while the
slice flow at the head of main differs from run slice 11's. It started from
the tile's floorplan; the tile's synthesis ran again, because the slice
views that it names changed from the early to the final ones. After each
change below, the build was stopped and started again at the stage that
changed.

Changes from run tile 16, and why
---------------------------------

* **Placement density 0.45** in place of 0.60. Run tile 16 packed the strip
  beside rows 1 and 2 to 0.6 to 0.8 in 10 um bins, while the strip's north and
  south ends stayed nearly empty, and its detailed routing left 42,665
  markers after the first round, most of them on M2 and M3 in that stretch
  (``runs/tile_trial_route.rst``). The slice routes at about 0.5 in such bins.
  On run tile 17's placed database the strip's logic lies from y 50 to
  410 um, at 0.35 to 0.50 in most bins (0.70 to 0.75 in three bins at the
  channels between rows).
* **Port buffers.** Every switching port meets a buffer first
  (``buffer_ports``): 36 ports drove logic directly in the trial route. The
  ``pass_out`` bits are taken out again and keep the inverter behind their
  station flop, because their 520 buffers were legalized into the middle
  channel's south end (x 182 to 190 um, y 1 to 9 um), where the first start of
  this run's global route overflowed. Two ports (``reg_rdata[15]`` and
  ``reg_rdata[31]``) still meet other cells; whether sign-off counts them as
  switching was not read.
* **Kept repeaters' supplies.** The VDD and VSS pins of the 520 ``pass_in``
  repeaters are tied before the repeaters are kept, since ``global_connect``
  passes over kept instances. On run tile 17's hold-stage database all 1,040
  of them are on VDD or VSS.
* **Clock tree.** Long clock nets are repaired in up to eight rounds in place
  of four. With four, the last round's clone was never checked again, and
  ``clkbuf_1_1_1_clk_tree_regs/A`` kept 127.5 ps of slew at SS against the
  100 ps clock path limit. With eight, the sixth round finds nothing, and the
  worst clock pin slew on placement parasitics is 77.5 ps at SS and 72.7 ps at
  TT and FF. The top's registers spread over 78.5 ps at SS (494.0 to
  572.5 ps).
* **Hold at global route** is repaired with SS and FF loaded and a margin of
  15 ps, since the tile has no repair stage on its routed database yet and the
  trial route missed hold by 36 ps at FF after a repair at SS alone.
* **Global route.** The first start reported overflow and ran extra
  iterations at about one a minute. A five-iteration probe on the hold
  stage's database left 607 overflows on M6 over the west column
  (x 40 to 130 um, y 160 to 230 um), in gcells under the 1.6 um M8 straps,
  whose via stacks onto the slice straps leave 0 to 3 of about 9 M6 tracks,
  while only 10% of M6's tracks were in use. The tile now reserves 5% on M6
  and M7 (15% on M2 to M5), which left 367 in the probe, and stops after ten
  extra iterations: they took 28 minutes and left 133 overflows, 100 of them
  on M6, with at most 3 in a gcell.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - hold stage (placement parasitics, SS and FF)
     - setup -75.5 ps, hold +6.0 ps
   * - global route, before repair
     - 133 overflows (M6 100, M4 5, M2 8, M3 6, M5 7, M7 7)
   * - global route, repair of slew and load, then setup
     - repair of slew and load: 675 buffers and 120 resizes on 763 nets;
       setup from -245.7 ps to -36.6 ps, 2 endpoints left
       (``u_rsp_xbar.grant_port[6]_reg/D``)
   * - global route, hold repair at SS and FF
     - 4,564 endpoints under the 15 ps margin, worst -66.1 ps
       (``u_req_xbar.g_slice[5].returned_port[0]_reg/SI``)

Found and not yet changed
-------------------------

* **Late branch at the port registers.** On the hold stage's database
  (placement parasitics, SS) the latest registers, among them port registers
  such as ``u_rsp_xbar.g_port[2].out_valid_reg`` at 570.6 ps against a mean
  of 505.8 ps over 12,311 top registers, hang below
  ``clkbuf_4_3_0_clk_tree_regs``, behind a BUFx24 that the tree builder added
  and four repeaters in series that the long-net repair put in over its
  rounds (``clk_repeater29766``, ``29781``, ``29773`` and ``clk_clone_5``).
  The branch trim aims at the latency that leaves out the latest 2% of the
  registers (480.9 ps), so that branch stays late. The port skew limit is
  55.5 ps from the port registers' mean; the trial route missed it with 22
  registers at 70.5 ps.
* **Hold repair on global-route parasitics at SS and FF.** The hold stage's
  repair (placement parasitics, SS and FF, 6 ps) mended 3,472 endpoints with
  1,266 buffers in about three minutes. The global-route stage's repair with
  15 ps found 4,564 endpoints and had printed no pass after its first line
  for 89 minutes when the run was stopped, so run tile 17 has no
  global-routed database. Whether the margin, the second corner or the
  global-route parasitics' updates make it slow was not found.
