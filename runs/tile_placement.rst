First synthesis and placement of pmc_tile
=========================================

The tile is synthesized with ``pmc_slice`` as a black box and placed with the
slice's abstract LEF and its SS timing model, both written from the placed
slice (run slice 3, and run slice 5 for run tile 5). Figures are at the SS
corner in the func mode, with placement parasitics and ideal clocks, and rest
on the slice's model.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - count
     - first synthesis
     - run tile 3
   * - standard cells
     - 40,813
     - 46,601
   * - logic, without buffers and ties
     - 37,981
     - 43,131
   * - buffers
     - 2,831
     - 3,469
   * - ties
     - 1
     - 1
   * - flops
     - 12,035
     - 12,237
   * - clock gates
     - 74
     - 74
   * - standard cell area (um2)
     - 6,299
     - 6,888

The RTL changed between the two. The response crossbar holds 5,844 of the
12,237 flops, the four port buffers 4,016, the request crossbar 1,578 and the
pass-through station 520. The top is more than twice the plan's 18,000 cells
and above the planned size of 36,000 cells in its sign-off limits.

Floorplan
---------

In run tile 3 the die follows from the slice's LEF outline of 121.392 x 105.840
um: 304.784 um wide and 459.360 um tall, 1.507 times its width. The slices
stand in R0 at x = 50 um and x = 183.392 um, with 12 um channels. Their outer
edges lie on the die's edges, outside the core, so the floorplan places them
directly in the database: place_macro refused them (MPL-0034). The 1,304 west
pins sit at a pitch of 0.288 um on M4, and the 520 bits of ``pass_in`` and
``pass_out`` at 0.192 um on M7 over the east column.

The M8 strap at y = 117.84 um covers only 40 nm of the third row's slices, where
pdngen placed no via stack to their M5 straps (80 times PDN-0110). The other
crossings are joined.

Placement
---------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - tile 1
     - stopped after global placement: ``no station flop behind pass_in[0]``
   * - tile 2
     - placed, report not written
   * - tile 3
     - placed, WNS +2.2 ps, TNS 0
   * - tile 4
     - global placement diverged (GPL-0307) with a fence for each slice's link registers
   * - tile 5
     - placed, WNS -17.6 ps, TNS -18.9 ps, link registers moved to their rows

In run tile 1 global placement had put a chain of buffers on each ``pass_in``
bit toward the flop's first place, and the search for the station flop gave
up after three cells. It now follows buffers to any depth, places each flop
under its bit in one of eight cell rows of the channel between the second and
third rows of slices, removes the buffers that are then out of the way (1,696
in a session started from the global placement), and leaves the bits to
repair_design. Run tile 2 stopped at the report's stamp, because constraint
files were renamed while it ran.

In run tile 3 the top's cells were placed without any guide. 42,913 of 50,007
cells stood in the strip, and the request crossbar's registers of slices 0 to 5
(``u_req_xbar.g_slice[k]``) lay at or beside their slice's row, but those of
slices 6 and 7 60 to 100 um north of theirs. Run tile 4 held the flops that
drive each slice's inputs (167 a slice, found through buffers and inverters
from the slice's pins) in an inclusive region of the strip beside the slice's
row, and global placement diverged::

   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.

Run tile 5 instead moves those flops into the strip beside their row after
global placement (611 of 1,336 moved), and legalization settles them within
4 um of the row. From the global placement of run tile 3, the move cost 16.7 ps
of worst slack (+2.2 ps to -14.5 ps). Run tile 5 also takes the views of a
later slice netlist, so its die is 306.512 x 459.360 um.

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - startpoint
     - endpoint
   * - -17.6
     - ``u_rsp_xbar.granted[27]_reg``
     - ``u_rsp_xbar.grant_port[15]_reg``
   * - -1.4
     - ``u_rsp_xbar.granted[27]_reg``
     - ``u_rsp_xbar.grant_valid[6]_reg``
   * - 19.3
     - ``u_port_in0.valid[1]_reg``
     - ``u_req_xbar.g_slice[7].fields[64]_reg``

The worst paths run through the response grant allocator, from the granted
state to the grant registers of the slices. Both placed runs meet the
placement target of -56 ps.

Not checked
-----------

Routing, the slices' real clock latency and hold are not judged yet. The
response crossbar's arrival registers are not found by the search from the
slices' output pins, because logic lies between them, so they are not moved.
