Slice on the head flow with the scheduler's check kept out of synthesis (run slice 17)
=====================================================================================

What cost run slice 16 its slack
--------------------------------

Run slice 16 (``runs/slice_16.rst``) ended its global route at -132.1 ps,
against run slice 14's -21.2 ps. Three things had changed at once: the
slice's synthesized netlist, which the scheduler's change of b906e2d had
mapped afresh (32,682 cells against 32,993), the clock tree stage's own
buffers for registers across a macro from their leaf, and the rails' via
stacks on the routing grid. Trial builds from the floorplan to global
route, two threads each, each changed one of them. The table gives setup at
SS on global-route parasitics from each stage's log: before the first setup
repair, and at its end.

.. list-table::
   :header-rows: 1

   * - build
     - netlist
     - flow
     - before the repair: WNS, TNS (ps)
     - after the first repair (ps)
   * - run slice 14
     - earlier
     - ff0832e
     - -249.0, -11,749
     - -36.5
   * - trial E1
     - earlier
     - head (179819c)
     - -242.0, -12,334
     - +4.5
   * - trial E6
     - earlier
     - head, off-grid stacks
     - -226.9, -10,252
     - -55.2
   * - trial E7
     - earlier
     - head, clock tree stage of ff0832e
     - -236.5, -12,106
     - -14.7
   * - run slice 16
     - b906e2d
     - head
     - -244.1, -15,180
     - -63.6
   * - trial E2
     - b906e2d
     - ff0832e
     - -257.0, -17,980
     - -109.1
   * - trial E3
     - b906e2d
     - head, clock tree stage of ff0832e
     - -267.0, -17,862
     - -80.5

With either flow, the earlier netlist starts global route with 10.3 to 12.3
ns of negative slack in all and its first repair ends between +4.5 and
-55.2 ps; the netlist of b906e2d starts with 15.2 to 18.0 ns and its first
repair ends between -63.6 and -109.1 ps. Each change moves the placement,
which would explain the spread within each group (60 ps); the gap between
the groups goes with the netlist. A trial with run slice 14's global-route script on
trial E1's placement (E5) gave the same figures as E1 (+4.5 ps after the
first repair, -114.5 ps after the first incremental route), so the
global-route stage's changes since run slice 14 play no part.

The register that b906e2d added drives only an assertion, which synthesis
drops, yet its presence changed the mapping of the whole slice. How was not
traced; Yosys removes the register before ABC runs, and the likely path is
the numbering of the netlist's internal names, which shifts with it. Commit 994ba08 kept it out of
synthesis (``flow/synth.tcl`` defines ``SYNTHESIS``), and ab6a246 moved it
into the assertion's own switch, since the design check accepts a tool switch
around assertions only: each window entry's check reads, under
``SYNTHESIS``, as it stood before b906e2d, and otherwise holds its own start
register. The slice's synthesized netlist is then byte for byte the one of
run slice 11 and run slice 14, and the tile's is unchanged. ``signoff run
--only design,bench`` and ``--only coverage,mutants`` pass at the slice with
it (100% of lines and branches; 28 of 30 and 19 of 20 mutants caught, as
before; the survivors are the refresh
controller's ``idle_found`` select, the bond interface's ``cmd_valid`` term
of ``cmd_read``, and the scoreboard's ``rrd_wait`` reset).
