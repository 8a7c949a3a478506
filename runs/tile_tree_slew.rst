Clock slew and delay cells of the tile's tree
=============================================

Runs tile 10, 11 and 12 repeat the tree and hold stages of run tile 8 on the
same placement and slice views, with the tile's own tree stage
(``flow/cts_tile.tcl``) changed between runs. Like the earlier trials they
were started by hand in a scratch folder and are not ``make`` builds. The
slice timing views are the trial views, and their TT view is a copy of the SS
view, so the TT figures for the slices' middle do not count.

Long clock nets
---------------

In run tile 8 the worst clock pin slew was 140.9 ps at SS at the input of the
first buffer behind a crossbar gate. The gate stands 144 um from the only
buffer it drives, and the split used for long nets puts a buffer at the centre
of each half of the loads, which for one load is the load itself. The same
split, applied three times to the two-load root, had stacked three buffers
on each of its two loads ahead of the whole tree, and the slice trunk's two-load nets (124 um to
each side) read 105 ps::

    140.9  u_req_xbar.g_slice\[6\].gated_clk   ICGx4_ASAP7_75t_L    loads 1  hpwl 144.0
    105.4  clk_slice_trunk_4                   BUFx12f_ASAP7_75t_L  loads 2  hpwl 249.4

A net of one or two loads now gets a repeater halfway to each far load that is
over the limit, so the root keeps its depth and every slice still sees the
same buffer count (twelve repeaters in the trunk). Register and slice clock
pins are held to 62 ps at SS, because the sign-off limit is 60 ps at TT and a
wire-dominated net keeps about nine tenths of its SS slew there. In run tile 8
the crossbar leaves spanning up to 129 um reached 65.9 ps at TT.

Run tile 10 split wider nets as before, and a split inside a gated branch put
part of its registers one or two buffers behind the rest::

    late 597.447021 {u_req_xbar.g_slice[7].fields[64]_reg/CLK}
       ... clkbuf_4_2__f_u_req_xbar.g_slice[7].gated_clk  clk_split26082  clk_split26097

From run tile 11 a wide net driven by a buffer is shared with a copy of that
buffer on the same input net instead, so no register changes depth. Only a
gate's own net is still split, which moves its whole branch.

Delay cells
-----------

The delay cells are now BUFx12f, the tree's own buffer. On the clock paths of
run tile 8 the BUFx2 cells were 1.7 to 1.8 times slower at SS than at FF,
against 1.5 to 1.7 for the BUFx12f, and the gated branches, which carry
nearly all of the delay cells, came out 15 to 30 ps before the free leaves at
FF. A long wire at the root of the register tree (150 um, delay that does not
change with the corner) added to this and is now repeated.

Run tile 10 left the top's registers spread over 80.7 ps at SS. Besides the
split above, a branch that got a buffer of its own also got the full count of
delay cells, so about a thousand registers ended 20 ps late. In run tile 11 the
buffer counts as one stage, and a second pass changes delay cells to BUFx24
(7 to 8 ps more at SS, the same FF to SS ratio) to reach each branch's target
in finer steps. The first pass of run tile 11 still overshot by 10 to 15 ps
where the measured cell delay (17.1 ps) exceeded the estimate, so in run tile
12 it aims at nine tenths of each branch's lead. The branch means at SS,
before the root delay, narrowed from 391.7 to 420.1 ps to 391.1 to 408.5 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - placement parasitics
     - tile 8
     - tile 10
     - tile 11
     - tile 12
   * - worst clock pin slew, SS / TT (ps)
     - 140.9 / 121.5
     - 82.3 / 71.6
     - 78.9 / 71.6
     - 77.1 / 71.9
   * - worst register or slice clock pin slew, SS / TT (ps)
     - 72.2 / 65.9
     - 48.4 / 42.2
     - 49.8 / 43.1
     - 49.8 / 43.1
   * - top register spread, SS / TT / FF (ps)
     - 45.1 / 47.4 / 50.9
     - 80.7 / 66.5 / 58.4
     - 42.8 / 35.5 / 39.5
     - 42.8 / 35.5 / 39.5
   * - 5th to 95th percentile, SS / FF (ps)
     - 20.0 / 30.9
     - not measured
     - not measured
     - 15.6 / 23.9
   * - slices' middle minus top mean, SS / FF (ps)
     - 8.9 / 32.4
     - 3.1 / 18.0
     - 3.4 / 18.0
     - 3.4 / 17.9
   * - delay cells in front of branches
     - 472 BUFx2
     - 570
     - 440 (62 BUFx24)
     - 412 (112 BUFx24)
   * - setup WNS after the tree, SS (ps)
     - -88.1
     - -101.4
     - -101.2
     - -100.8
   * - hold buffers, hold WNS (ps)
     - 8,090, -13.6
     - 8,574, -13.9
     - 8,439, -3.6
     - 8,465, -2.2
   * - setup WNS after hold repair (ps)
     - -87.0
     - -90.4
     - -103.8
     - -103.8

Every clock pin of the top's tree is now within 100 ps at SS and every
register and slice clock pin within 60 ps at TT. The worst tree pin at TT is
71.9 ps, on a buffer input, which the sign-off limit does not cover. The
spread in runs 11 and 12 is set by one register of ``u_req_xbar.g_slice[1]``
at the end of a 97 um leaf (559.6 ps against 542.3 ps for the 99.5th
percentile at SS). The slice trunk is now slower, so the root delay went to
the top's side (seven BUFx12f), and the top's mean latency rose from 497.5 to
532.4 ps at SS.

Hold and setup
--------------

The hold buffer count did not fall. Before repair, 7,631 scan inputs and 3,194
data inputs miss hold with the 6 ps margin. A typical scan hop runs between two
entries of a response queue, whose gates sit on different leaves of the gate
tree, and misses although the two clocks are close::

     278.8 ^ u_rsp_xbar.g_port[3].g_entry[0].data[89]_reg/CLK (SDFHx1_ASAP7_75t_L)
     306.8 v u_rsp_xbar.g_port[3].g_entry[1].data[89]_reg/SI (SDFHx1_ASAP7_75t_L)
     322.3 ^ u_rsp_xbar.g_port[3].g_entry[1].data[89]_reg/CLK (SDFHx1_ASAP7_75t_L)
     -25.0   clock reconvergence pessimism
      -3.2   slack (VIOLATED)

At FF the 28 ps clock to output of the scan flop does not cover the 8 ps
uncertainty, the hold time and the 5% derates on about 150 ps of latency below
the point where the two clock paths part. Most scan hops that cross branches
therefore need a buffer whatever the spread. Fewer buffers need chains ordered
by clock leaf, which the tree stage does not decide. The data inputs from the
ports are timed from the mean arrival without pessimism removal and need
their buffers too.

The worst setup path, before and after, is not a clock path. It runs from the
``scan_in[1]`` port to ``u_slice1/scan_in[0]`` across the tile and reaches the
slice pin with 401.8 ps of slew. Its launch is the top's mean latency and its
capture the slice pin. Before setup repair it read -105.8 ps against -93.1 ps
in run tile 8. About 5 ps of that follows from the top's mean rising more
than the slice pin's latency, and the rest was not traced.

Not run or unchecked
--------------------

Two attempts at run tile 11 stopped at the second trim pass with
``[ERROR EST-0104] inconsistent parasitics state``, because a changed cell left
parasitics out of date for the next insertion. They wrote no database, and the
cells are now changed after all insertions.
``scripts/check_clock_slew.tcl`` on the database of run tile 12 reports only
the eight slice clock pins and the eight trunk repeaters that drive them as
over the limit, since it reads the slice views in ``build/pmc_slice``, whose
clock pin is given 2,063 fF. Every other clock pin passes at SS and TT there.
Global and detailed routing, extraction and sign-off were not run, so all
slews are placement estimates.
