Slice on the repaired RTL (run slice 20)
========================================

Run slice 20 is the first build of the slice with the three RTL repairs of
the scheduler and the register port (README, section Status), with
``make slice THREADS=10`` on the flow of run slice 19. The repairs add 232
registers to the slice (5,633 scan flops against 5,401), most of them the
same-word bits of the scheduler's window pairs, and about 7.6% of cell area
at placement.

.. list-table::
   :header-rows: 1

   * - stage
     - RTL of run slice 19
     - repaired RTL
   * - placement, setup at SS after repair (ps)
     - -0.1
     - +0.6
   * - placement, standard cell area (um2)
     - 4,814.2
     - 5,181.5
   * - clock tree and hold stage, setup and hold (ps)
     -
     - +8.3 and +6.0
   * - clock tree and hold stage, utilization with macros
     -
     - 54%

Global placement asked for a density of 0.52 and took 0.54, the least that
the core's free area allows, so no lower target spreads the cells further.

Global route did not converge. Its first call ran 80 extra iterations, took
the non-default rule off one clock net (GRT-0273) and started its iterations
again, and it was stopped 41 minutes in, during its second series. A trial
route of the hold stage's database with 30 iterations did the same after each
series. The overflow was therefore read from trial routes with a fixed number
of iterations:

.. list-table::
   :header-rows: 1

   * - trial
     - overflow (M2, M4, total)
     - over the register files (no track)
   * - 5 iterations
     - 368, 361, 800
     - 381
   * - 30 iterations, every clock net without its non-default rule
     - 195, 256, 462
     - 315

Three quarters of the remaining overflow lies in cells over the write data
register files ``u_bond_if.u_wd0`` and ``u_bond_if.u_wd1``, where M2 and M4
have no track. Each such net runs straight across one register file, 15
global-route cells long, and the nets are scan chain hops: the chains were
stitched as east-west stripes, so every stripe that meets a register file
hops across it (for example ``u_scoreboard.g_bank[1].write_wait[4]_reg`` at
x 55.6 um to ``u_scoreboard.g_bank[2].write_wait[0]_reg`` at x 71.8 um, over
``u_wd0``). The other quarter lies at the core-facing corners of the south
register files, as in earlier runs.

The flow now stitches the slice's chains in north-south stripes (each chain
east through the north half of its band and back west through the south
half), so that a hop over a register file runs on M5. The tile keeps its
east-west stripes.

The first version cut each half band into stripes of equal flop count, as
the east-west stripes are cut. A stripe beside a register file then held
flops from both of its sides, sorted north to south, and its hops crossed the
register file back and forth. The same 30-iteration trial on that build's
hold stage read 529 overflows, 388 of them over the register files, for
example ``u_scoreboard.g_bank[2].write_wait[0]_reg`` at x 71.8 um fed from x
55.6 um again. North-south stripes are now cut by position, 2.7 um wide, so
that no stripe spans a register file, and only the hops between stripes at
the ends of a half band can still cross one. Counted on run slice 20's
placement (5,629 hops, each taken east-west first), east-west stripes cross a
register file with 60 hops and 10,261 um of hops in all, and north-south
stripes cut by position with 10 hops and 8,937 um.

A build of this version to the hold stage (setup +7.5 ps, hold +6.0 ps) and
the same 30-iteration trial route of its database:

.. list-table::
   :header-rows: 1

   * - scan stripes
     - overflow (M2, M4, total)
     - over the register files
   * - east-west
     - 195, 256, 462
     - 315
   * - north-south, cut by flop count
     - 242, 283, 529
     - 388
   * - north-south, cut by position
     - 120, 188, 317
     - 168

Global route still does not converge. The congestion report of the last
trial lists 273 overflows. 168 lie over register files: 105 over ``u_wd1``,
84 of them along its south end (y 0 to 10 um) on nets such as
``u_rob.rob1_data[21]`` that run from the reorder buffer's register file west
to the middle straight across ``u_wd1``, and 63 over ``u_wd0``. The other 105
lie in the logic between the two (x 60 to 90 um, y 30 to 80 um). The nets
named there are logic and data nets, not scan hops. Global placement puts
connected cells on both sides of ``u_wd1``: the driver of ``_12213_`` stands
at x 70.7 um and its load at x 88.2 um, in the pocket between ``u_wd1`` and
``u_rob1``. The next step is to keep that pocket's logic apart from the
middle's (a region or a placement blockage), or to give the data from
``u_rob1`` a way round ``u_wd1``, which takes a change of the slice
floorplan. No detailed routing was started.
