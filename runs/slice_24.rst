Slice on extracted wire figures (run slice 24)
==============================================

Run slice 24 is ``make build/pmc_slice/5_route.odb`` of commit e3e23bd on a
new machine, from synthesis on, with 8 threads to the hold stage and 10 for
global route and detailed routing. The RTL is that of run slice 23. Its grid
is the one before commit 312fb27, which moved the vias onto the register
files' supply pins after this run had placed.

Run slice 22 lost 61.5 ps of setup between its global route and its routed
database, and the tile's hold-stage layout read +2.7 ps with the platform's
layer values and -126.5 ps with the extracted ones (run tile 29). Every stage
before routing now estimates signal wires with the layer values extracted
from the routed tile (M3's figure at placement), so that placement, the clock
tree and the hold stage repair for the wires that global route and routing
give.

Run slice 23's clock slew misses were inputs of leaf buffers on the tree's
trunk, whose nets each drive 6 to 16 buffers. Estimated on run slice 24's
clock tree with M4's extracted figure, the worst of them read 98.0 ps
(``clknet_2_0_0_clk_tree``, 10 loads). The clock tree stage now gives each
trunk net whose worst input slew that estimate puts over 60 ps a second driver
beside the first, fed from the same net, which takes the half of the loads on
one side of the median. It split 13 nets, and the worst trunk input then read
59.3 ps on the hold stage's database.

.. list-table::
   :header-rows: 1

   * - stage
     - runs slice 21 and 22 (platform figures)
     - run slice 24 (extracted figures)
   * - placement, setup at SS after repair
     - not recorded
     - +0.3 ps
   * - hold stage, setup and hold (SS and FF)
     - +7.9 ps, +6.0 ps
     - +9.8 ps, +6.0 ps
   * - global route: overflow, wirelength
     - 0 after 7 extra iterations, 411,136 um
     - 0 after 6 extra iterations, 413,356 um
   * - global-route parasitics before repair
     - -67.2 ps, 756 endpoints
     - -116.9 ps, 941 endpoints
   * - end of the global route stage (``reports/5_grt.txt``)
     - setup +4.4 ps, hold +6.2 ps
     - setup -7.2 ps (TNS -11.7 ps), hold +6.0 ps
   * - standard cells at the end of the stage
     - 40,694 cells, 5,699.0 um2
     - 40,768 cells, 5,718.1 um2, 3.6% SLVT
   * - markers after detailed routing's first four rounds
     - 23,708, 10,332, 10,273, 3,454
     - 25,027, 10,721, 9,527, 3,139
   * - markers after the tenth round
     - 433 (run slice 22)
     - 302

.. image:: pmc_slice_24.png
   :alt: run slice 24 after detailed routing: queue register files at the
         west, the four 128x64 register files along the south edge, the bond
         array at the east edge

Detailed routing took 105 minutes at 10 threads and found no antenna
violation. Of its 302 markers, 296 lie in x 20 to 60 um, y 80 to 110 um,
the scheduler's corner where runs slice 22 and 23 left theirs (126 end-of-line
keep-out, 110 shorts, 27 end-of-line spacing, 20 cut spacing). Global
placement's routability mode saw that corner (top 0.5% of its routing
congestion at 1.33) but, at 53% utilization of the frozen core, inflated
the cells by only 0.45%.

Not run: the repair rounds on the routed database, the final stage, the
views, sign-off and the project's own checks, so neither the clock slew nor
the setup after routing has been measured on this layout. The routed
database has no extraction yet.
