Window depth
============

``WINDOW_DEPTH`` was chosen from slice simulations with four ports sending,
at the reset timings, with the bond array model checking every command. The
cell counts are those of a synthesis of the whole slice at ASAP7 LVT SS before
placement. Figures for depths 4 and 5 come from simulation runs outside the
committed benches, so they are not repeated by ``make ci``; the depth 6 row
is the committed slice bench's ``test=throughput`` run.

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - random rows, 40% writes (bursts per cycle)
   * - 4
     - 24,951
     - 0.419
   * - 5
     - 27,896
     - 0.449 to 0.455
   * - 6
     - 31,434
     - 0.466 to 0.471

Depth 4 is nearest the plan's 22,000 cells but misses the random-row target
of 0.45, and depth 5 meets it by less than the spread between seeds. Depth 6
is the smallest depth that meets it with margin, so it is the RTL default.
Picking ready activates ahead of column commands was part of reaching these
figures: a late activate loses a slot of the four-activate window for good,
and oldest-first alone gave 0.435 at depth 5 and 0.449 at depth 6.

Not checked: the depth 4 and 5 figures were not repeated after the refresh
controller change that followed.
