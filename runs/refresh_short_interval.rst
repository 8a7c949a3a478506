Refresh at short intervals
==========================

The tile bench's ``test=registers`` run programs a random legal timing set
with ``T_REFI`` = 512, a tick every 32 cycles. It failed:

::

  BENCH FAIL cycle 8020 registers: bond array 4 bank 15 refreshed after 1148 cycles, limit 1120

An overdue refresh was drained one bank at a time, which takes F cycles
(about 93 in that timing set, 147 at the reset values). With a tick shorter
than F the owed count grew without bound. Per-bank refreshes of different
banks may overlap, so the refresh controller now keeps one target bank for
each overdue refresh and the scheduler holds every target bank against
activates and column commands until it is refreshed. The Refresh section of
the Interface manual gives the issue bound for both regimes and the smallest
supported ``T_REFI``, and the bench checks the gap between refreshes and the
owed count against it.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``test=registers``
     - fail
     - pass
   * - slice bench random rows (bursts per cycle)
     - 0.471
     - 0.471
   * - slice cells at synthesis, before placement
     - 31,434
     - 32,206
   * - worst choose-and-update slack before placement (ps)
     - 172
     - 123
