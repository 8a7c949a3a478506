First synthesis of pmc_slice
============================

The first complete slice RTL was synthesized by ``make build/pmc_slice/1_synth.v``
with ``WINDOW_DEPTH`` at its RTL default of 6. Synthesis maps at the SS corner
to LVT cells only, with the ABC script that maps for delay, no adder map and
flops restricted to DFFHQNx1. The flops keep their RTL names with a ``_reg``
suffix (``u_scheduler.ready[4]_reg``).

.. list-table::
   :header-rows: 1

   * - count
     - cells
     - area (um2)
   * - all cells
     - 31,850
     - 5,857
   * - standard cells
     - 31,841
     - 4,124
   * - logic, without buffers and ties
     - 29,282
     -
   * - buffers
     - 2,557
     - 192
   * - ties
     - 2
     - 0.1
   * - flops (DFFHQNx1)
     - 5,340
     - 1,557
   * - clock gates (ICGx1)
     - 206
     - 54
   * - macros
     - 9
     - 1,732

The logic count includes 3,627 inverters, most of them at the flops' QN
outputs. The synthesized standard cell area is 4,124 um2, against the plan's
estimate of about 3,200 um2.

The scan swap in the floorplan adds 0.073 um2 to each flop (SDFHx1 against
DFFHQNx1), which is 389 um2 for the slice. That figure enters the outline,
whose derivation is in the record Slice outline.
