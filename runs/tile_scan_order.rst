Scan chains of the tile ordered by clock gate
=============================================

Run tile 13 repeats the placement of run tile 8 from the same power grid
database and slice views, with the top's scan chains ordered by clock net,
and then runs the tree and hold stages of run tile 12 unchanged. It was
started by hand in a scratch folder and is not a ``make`` build. The slice
timing views are the trial views, whose TT view is a copy of the SS view.

Global placement does not see the chains, which are stitched after it, and
its log matches run tile 8 line for line (the same overflow and HPWL at every
iteration, 2,001 buffers from its timing-driven repair). The two runs
therefore differ only from the stitching on.

Scan hops across clock gates
----------------------------

In runs tile 10 to 12 hold repair inserted about 8,400 buffers, and before
repair 7,631 scan inputs and 3,194 data inputs missed hold with the 6 ps
margin. The chains were a snake over placement bands, so only 30% of the
top's scan hops joined two flops on the same clock net. A hop between two
gated branches parts high in the tree, and at FF the 28 ps clock to output of
the scan flop does not cover the uncertainty, the hold time and the derates
on the latency below the split::

     278.8 ^ u_rsp_xbar.g_port[3].g_entry[0].data[89]_reg/CLK (SDFHx1_ASAP7_75t_L)
     306.8 v u_rsp_xbar.g_port[3].g_entry[1].data[89]_reg/SI (SDFHx1_ASAP7_75t_L)
     322.3 ^ u_rsp_xbar.g_port[3].g_entry[1].data[89]_reg/CLK (SDFHx1_ASAP7_75t_L)
     -25.0   clock reconvergence pessimism
      -3.2   slack (VIOLATED)

Sorted by the clock gates of their two ends, 7,195 of the 7,631 scan misses
of run tile 12 ran between two different gates.

Chains ordered by clock gate
----------------------------

The bands and their snake are kept. Inside each band, the flops of each
clock gate are now taken together, in snake order, at the place of the
gate's median flop along the snake, and the flops on the ungated clock keep
their own places. The chains keep their ports, their count and their
lengths (1,351 or 1,352 top flops on each ``clk`` chain, 76 on the
``reg_clk`` chain), and the rule that no chain ends on a synchronizer's first
stage. The shift constraints are unchanged. At placement 98.1% of the hops
join flops on one clock net::

    scan chain 0: 1351 top flops, 3840 um
    ...
    scan chain 8: 1352 top flops, 4990 um
    scan chain 9: 76 flops, 121 um

The hops are longer, since a gate's flops are spread over the band among
other gates' flops. Their length, counted between flop centres, grew from
21,532 to 46,340 um, and the design's HPWL after detailed placement from
1,198,942 to 1,218,726 um (1.7%). A snake of its own for each gate, with
stripes sized to the gate's flops, saved only 3% of the hop length and was
not kept.

Hold repair now finds 3,639 endpoints and stops at the margin::

    [INFO RSZ-0046] Found 3639 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1137 hold buffers.

Of the 170 scan inputs still under the margin before repair, 87 run between
two ungated flops, 45 between an ungated and a gated flop, 29 between two
gates, 7 inside one gate and 2 start at a scan port.

Results
-------

.. list-table::
   :header-rows: 1

   * - placement parasitics
     - tile 12
     - tile 13
   * - top scan hops on one clock net at placement
     - 30.0%
     - 98.1%
   * - scan hop length at placement (um)
     - 21,532
     - 46,340
   * - HPWL after placement (um)
     - 1,198,942
     - 1,218,726
   * - setup WNS after placement, SS (ps)
     - +1.4
     - +1.4
   * - delay cells in front of branches
     - 412 (112 BUFx24)
     - 461 (105 BUFx24)
   * - top register spread, SS / FF (ps)
     - 42.8 / 39.5
     - 36.4 / 41.5
   * - setup WNS after the tree, SS (ps)
     - -100.8
     - -102.0
   * - hold endpoints before repair
     - 10,827
     - 3,639
   * - scan inputs under 6 ps before repair
     - 7,631
     - 170
   * - data inputs under 6 ps before repair
     - 3,194
     - 3,469
   * - hold buffers, hold WNS (ps)
     - 8,465, -2.2
     - 1,137, +6.0
   * - setup WNS after hold repair (ps)
     - -103.8
     - -103.5

The tree is not exactly that of run tile 12, because legalization and
mirroring see the new scan nets and leave the flops a little apart from
their earlier places. The tree stage then trims its branches with 49 more
delay cells. The 275 more data inputs under the margin are probably a
result of that, but were not traced. The worst setup path is still the
``scan_in[1]`` path of run tile 12.

Not run or unchecked
--------------------

The floorplan check script traces chains only in the slice, and on the tile
it fails chains 0 to 7 in both runs because it cannot follow them through a
slice. The chains were traced instead from each ``scan_out`` port back
through the top's flops to the slice's ``scan_out[3]`` pin or the
``scan_in`` port, on the placed and the hold databases. Every one of the
12,237 top scan flops is on exactly one chain, each chain is on one clock,
and none ends on a synchronizer's first stage. The shift simulation through
every chain, timing in the ``shift`` mode, routing, extraction and sign-off
were not run, so every figure is a placement estimate.
