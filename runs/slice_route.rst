First routed slice
==================

Run slice 10 takes ``pmc_slice`` from the global route of the second repair
round (Second repair round at global route) through detailed routing, the
final outputs, GDS and the hand-off views, and then through a whole
``signoff run``. Its figures rest on the register files' typical-only views,
so they are estimates.

Detailed routing
----------------

A first attempt with the router's 64 rounds reached round 2 after 68 minutes
and was stopped, because run slice 9 had shown rounds of 6 to 24 minutes from
round 10 on for a few markers each. Routing now stops after ten rounds::

    round      0       1      2      3      4     ...     9     10
    markers  23,284  8,532  7,987  2,225  1,168   ...   470    396

Of the 396 markers, 337 lie in one 10 um square (x 70.8 to 77.4 um, y 34.5
to 39.6 um) at the north-west corner of the write-data macro
``u_bond_if.u_wd1``. The cells there fill only 32% of the area. The nets
that the markers name are the reorder buffer's read data
(``u_rob.rob1_data``), the entry clocks of tags 80 to 95 and bits of the
scheduler's age matrix (``u_scheduler.older``), which pass the corner between
that macro and the west half of the slice. The same corner held the global
route's first overflow before its extra rounds.

Repair on the routed database
-----------------------------

Extraction of the routed slice read -32.0 ps of setup (TNS -1,754.8 ps) and
-34.6 ps of hold with SS and FF loaded. A repair stage on the routed database
was tried five times in this run, and none got past its first repair:

.. list-table::
   :header-rows: 1

   * - attempt
     - global router in the session
     - stopped with
   * - 1
     - incremental route opened before repair
     - ``RSZ-0074 Failed to build tree from global routes for pin '_40331_/Y'``
   * - 2
     - as 1, setup repair by sizing and Vt only
     - the same ``RSZ-0074``
   * - 3
     - a fresh global route, then the incremental route
     - the same ``RSZ-0074``
   * - 4
     - none before repair, sizing and Vt only
     - signal 11 in ``grt::GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``
   * - 5
     - as 4, with the routing layers set only after repair
     - the same signal 11

The net of the first error has three pins in two adjacent routing cells. The
final outputs are therefore written from the routed database as it is, and
the repair stage stays open.

Sign-off
--------

``signoff run`` on the final layout (no ``--only``) passes every check but
the ones below, and the rows of ``signoff/pending`` that named a missing
database were removed for the checks that now pass.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -32.0 ps at SS (172 endpoints), hold -34.6 ps at FF (98
       endpoints, scan hops in the reorder buffer), -19.2 ps at TT
   * - clocks
     - clock pin slew 372.7 ps at TT at ``u_rob.g_tag[86].value[2]_reg/CLK``,
       65 of 5,401 pins over 60 ps
   * - electrical
     - the same clock pins over the Liberty limit of 320 ps (378.5 ps at SS)
   * - routing, drc, lvs
     - the markers of the hotspot: 12 M4 spacing and bend errors in the GDS,
       37 shorts
   * - ir
     - 2.57% on VDD and 2.59% on VSS at the queue register files, against the
       slice's 1%

The layout is in ``pmc_slice_final.png``. The cells number 37,539 (51.8% of
the core with taps and macros) and 3.6% of them are SLVT.

Fixes for the next run
----------------------

* The corner of ``u_bond_if.u_wd1``: keep cells and their pins away from it,
  as a placement blockage or a wider macro halo, so that the buses pass on
  free tracks.
* Repair after routing: find a way past the global router's callbacks, such
  as writing and reading the database through DEF, or repairing the hold
  misses with buffers placed by ``insert_buffer`` and routed by the detailed
  router alone.
* The reorder buffer's clock pin slew, which was not traced in this run.

Not run: the project's own checks other than those named in the README, and
the views' use at the tile.
