Late branch at the tile's port registers (trial on run tile 18's placement)
===========================================================================

The tile's port registers must arrive within 55.5 ps of their mean clock
arrival (5% of the 1.111 ns period). On run tile 18's clock tree, read at SS
on placement parasitics as ``flow/hold.tcl`` sets them up, 122 ungated
registers in the strip's south part arrive up to 61 ps after the mean, and
12 port registers among them are beyond the limit. The trial route of run
tile 16 had missed the same limit with 22 registers at 70.5 ps.

Cause
-----

All registers more than 10 ps after the mean hang below
``clkbuf_3_1_0_clk_tree_regs``. The tree builder placed that subtree's
level 3 and 4 buffers on the register tree's spine at y 237 um, 100 to
140 um east and 120 um north of their registers (centre at x 39 um, y
117 um). Its own long-wire buffers (``wire29762`` and others) and the long
clock net repair then put four or five buffers in series on the way back.
Along one branch the late arrival grows from 365.8 ps at ``wire29762/A`` to
548.1 ps at ``clkbuf_leaf_6/A``.

The branch trim can only add delay, and its target (480.9 ps) leaves out the
latest 2% of the registers. This subtree holds 1% of them, so every other
branch was trimmed up to the target and this one kept its lead.

Fix
---

``flow/cts_tile.tcl`` now moves every branch that is more than 20 ps after
the target onto the input net of the nearest early branch that no clock gate
drives, removes the tree buffers left without loads, and runs the long clock
net repair again before the trim. In the trial from a copy of run tile 18's
placed database it moved 11 leaf branches by at most 18.8 um and removed 15
buffers. The long net repair then added nothing.

.. list-table::
   :header-rows: 1

   * - figure (placement parasitics)
     - run tile 18
     - trial with the fix
   * - port registers from their mean, SS
     - -13.3 to +61.3 ps
     - -13.4 to +12.6 ps
   * - latest port register from the mean, TT / FF
     - +59.6 / +58.0 ps
     - +15.6 / +19.0 ps
   * - spread of all top registers, SS
     - 78.5 ps
     - 28.8 ps
   * - trim delay cells
     - 610
     - 704
   * - hold stage, setup / hold, hold buffers
     - -75.5 / +6.0 ps, 1,266
     - -74.6 / +6.0 ps, 1,251

The fix was judged on placement parasitics only. No trial database was
routed, and sign-off's port skew check was not run on it. The step has no
distance limit: a late branch with no early net nearby would still be moved,
and the long net repair would then add repeaters to it.

Own check
---------

``scripts/check_port_skew.tcl`` had counted the eight slice clock pins as
port registers of the tile, since ``scan_in`` and ``scan_out`` of each slice
meet its pins directly, and a slice's clock pin arrives about 250 ps before
the slice's own tree. The tile's ``ports clk`` group then read a spread of
234.9 ps. A slice instance is no longer taken for a register at the tile
level; the flat run measures its registers. On the same databases the check
now reads:

.. list-table::
   :header-rows: 1

   * - database
     - widest spread (limit 56 ps)
   * - run tile 18, ``4_cts.odb``
     - 74.6 ps in ``ports clk`` (FAIL)
   * - trial with the fix, ``4_cts.odb``
     - 26.0 ps in ``ports clk`` (PASS)
