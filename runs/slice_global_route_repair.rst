Second repair round at global route
===================================

Run slice 10 repeats the global-route stage of run slice 9 from the same
hold-repaired database (``4_hold.odb``), with the repair run twice. Its
figures rest on the register files' typical-only views, so they are
estimates.

Cause
-----

In run slice 9 setup repair ended at -38.9 ps, and the stage's report then
read -203.8 ps. The buffers that repair inserts have no global route of their
own until the incremental route after detailed placement, so repair judged
them on estimated wires. The worst path (``u_refresh_ctl.refresh_bank[2]`` to
``u_scheduler.ready[2]``) then held a BUFx6f driving 21 loads over 45.7 fF,
whose wire and load took 191.1 ps, and a single wire of 24.7 fF that took
115.8 ps.

Fix
---

After the incremental route the stage reads the new wires and repairs slew,
load, setup and hold once more, then routes the changed nets incrementally
again. The second round started at -114.3 ps after slew and load repair, and
ended as below (``RSZ-0062`` with one endpoint left)::

    final |  6 removed | 308 resized | 58 inserted | WNS 2.737 | u_scheduler.ready[2]_reg/D

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - hold at SS (ps)
     - overflow
     - cells
     - utilization
     - SLVT
   * - slice 9, global route
     - -203.8
     - -13,378
     - -30.6
     - 0
     - 37,426
     - 51.7%
     - 3.1%
   * - slice 10, global route
     - +1.9
     - 0
     - -3.0
     - 0
     - 37,539
     - 51.8%
     - 3.6%

The stage runs the slow corner only, so its hold figure is the slow
corner's. Hold at the fast corner is first read again after routing.

Layer reserves, not kept
------------------------

The global route uses M2 and M3 at 48 and 50% and M4 and M5 at 27 and 16%.
A trial in the same run raised the reserve to 40% on M2 and 35% on M3 (15%
and 10% on M4 and M5) to move wires up before detailed routing. Global route
did not converge: it was still removing overflow in a second series of extra
rounds, 117 rounds in all, when it was stopped after 26 minutes. The reserve
stays at 15% on every layer.

Unchecked
---------

The global-route stage of run slice 10 ran outside make at four threads,
from a script equal to the committed ``flow/global_route.tcl``. A clean build
runs it at the flow's eight threads and may differ by a few ps.
