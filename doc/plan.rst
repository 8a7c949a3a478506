Pigeon-MC specification
=======================

Pigeon-MC is the bank scheduler and crossbar tile of the accelerator's logic
die, which sits under hybrid-bonded DRAM. The die carries 16 tiles. Each tile
serves four accelerator ports on its west edge and the 128 DRAM banks stacked
above it, organised as eight bank groups of 16 banks. It is built in ASAP7 and
runs at 900 MHz (1.111 ns).

The design has two levels. ``pmc_slice`` is one bank group: the request
queues, the bank timing scoreboards, the scheduler, the reorder buffer and the
registered interface to its hybrid-bond array. It is hardened once and placed
eight times. ``pmc_tile`` is the top and holds the request and response
crossbars, the register port and register file, the refresh stagger timer and
the station of the NoC link that crosses the tile from north to south.

What is seen at the ports and registers is specified in the Interface manual.
The units are described in the sections Top level, Slice datapath and Slice
scheduling, the protocol models in Protocol models, and the testbenches in
Verification.

Data flow
---------

A request enters a port buffer, crosses the 4-to-8 request crossbar on a
credit for its port and slice, and is written into that port's 32-deep queue
in the slice. The slice loads the head of each queue into a window of
``WINDOW_DEPTH`` entries and picks, every cycle, the oldest ready command over
the four windows and the refresh controller. Each request is two column bursts
of 64 bits. Read data returns from the bond array into the reorder buffer,
which releases each port's responses in order and announces them to the top.
The 8-to-4 response crossbar grants one slice per port and one port per slice
in a cycle, and the granted slice reads its reorder buffer and sends the
response.

A slot, indexed by port and a 5-bit sequence number, holds a request, its write
data and its reorder-buffer entry from arrival until the response leaves, so
one pointer pair per port addresses the queue macro, the two write data macros
and the two reorder-buffer macros. The top's 32 credits per port and slice
match the 32 slots.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 1.111 ns in ``func``, 10 ns in ``shift``
     - everything but the register port front end
   * - ``reg_clk``
     - 10 ns, asynchronous to ``clk``
     - register port front end

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns
and ``scan_en`` is high. Capture uses the ``func`` constraints. Uncertainty is
33 ps for setup and 8 ps for hold in every mode, with 5% on-chip variation on
cells and nets and 10% on the SRAM macros, whose timing view is typical only.
Setup and hold close at SS (0.63 V, 100 C), and hold also at FF.

The only crossings between ``clk`` and ``reg_clk`` are the register port's
request and acknowledge levels, each through a two-flop synchronizer, and the
held address, data and read data that are sampled only while the synchronized
level is up. Each is bounded by a maximum delay of one ``clk`` period.

Scan is full. ASAP7 has no scan flop with an asynchronous reset, so every flop
has a synchronous reset or none, and both reset inputs are synchronized in
their own domain. Clock gates use the kit's integrated clock gate behind
``pmc_clock_gate``. The gate enable is the functional enable OR the
synchronized reset, so that gated registers see edges during reset, and the
test enable takes ``scan_en``. Chains never mix clock domains and no chain
ends on a synchronizer's first stage. Chains are stitched by placement, and
within a chain the flops of each clock gate are kept together, because a scan
hop between two gated branches parts high in the tree and misses hold at FF.

Clock trees
~~~~~~~~~~~

Each clock port drives one buffer at its pin, and the tree is built below that
buffer from BUFx12f cells, with its wires estimated on M5. The register files
and the bond array are taken off the clock before the tree is built, and
after it each gets a buffer of its own beside the nearest leaf buffer of the
register tree, fed from the same net, so that they are clocked with the flops
around them rather than on an early branch of their own, and their pins (25
fF each on a 128x64) do not load the leaf. Clock gates are sinks of the tree, and the registers behind them are
balanced against the ungated ones. Every pin of a tree, the clock pins of
registers and macros included, is held to a slew of 100 ps at every corner
(``set_max_transition -clock_path`` in the SDC of each mode).

A clock gate's clock pin sits ahead of its registers by the gate and its
branch, about 110 ps at SS in the slice. A gate enable must therefore settle
that much earlier than a register input, and an enable that is decided late in
the cycle (the scoreboard's open-row load) uses a load enable instead of a
gate.

In the tile, the slices' clock pins are fed by a trunk of their own, a
binary tree of BUFx12f buffers in the strip and the middle channel, so that
every slice sees the same wire and buffer count. The top's registers have the
tree builder's tree, with delay cells ahead of the early clock gates and
leaves. The two trees meet at the clock port's buffer, and the early one is
padded at its root until the slices' registers, taken at the pin latency plus
the middle of the slice's Liberty insertion range, arrive with the top's mean.
The delay cells are BUFx12f, the tree's own buffer, whose delay tracks the
tree across corners, and a second pass trims each branch with BUFx24 cells. A
clock net with one or two loads gets a repeater halfway to each far load
instead of a split, so that every slice still sees the same buffer count.

The flow leaves ``scan_en`` free, so that the chain paths are timed and get
hold repair with the functional ones. The enable's own paths are false in the
flow only, since it is held constant in each sign-off mode and switches only
between 100 MHz shift cycles.

Resets
------

Each reset is specified alone in the Interface manual, section Resets, with
its minimum length. The lengths follow from the synchronizers and pipelines
that each must clear:

* ``rst_n`` passes a two-flop synchronizer and a pipeline of flops to the
  slices, and every register it clears is synchronous, so a reset that is
  sampled low at two successive edges reaches every register. Eight cycles
  leave margin for the synchronizer's uncertainty of one cycle at either end.
* ``reg_rst_n`` must clear the ``reg_clk`` front end through its own
  synchronizer (two ``reg_clk`` edges) and the ``clk`` half of the handshake
  through a second synchronizer in ``clk`` (two ``clk`` edges), and the
  front end's acknowledge synchronizer must have flushed the cleared
  acknowledge (two more ``reg_clk`` edges). Four ``reg_clk`` cycles cover
  this.

The DRAM keeps its contents through a core reset, but its bank state and
timers are unknown, so each slice leaves reset through the initialization
sequence of the Interface manual. Every spacing in it is at least the largest
count any timing field can hold (``T_RFC`` up to 511, ``T_RP`` up to 63), so
it is safe for any array. Because a core reset also returns the timing
registers to their defaults, the ports stay closed after it until software
has written ``CTRL.PORT_EN``, and 512 cycles more, so that the programmed
timings are in force before the first activate.

DRAM timing set
---------------

The reset values of the timing registers are the timing set of the
specification, in cycles of 1.111 ns: ``T_RCD`` 14, ``T_RP`` 14, ``T_RAS`` 30,
``T_RC`` 44, ``T_RRD`` 4, ``T_FAW`` 16, ``T_CCD`` 1, ``CL`` 14, ``CWL`` 4,
``T_WR`` 14, ``T_RTP`` 4, ``T_RFC`` 144 and ``T_REFI`` 3510. The throughput
runs use them.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

A slice takes one command a cycle on one command bus. On row hits the ceiling
is one burst a cycle. Four ports sending one request a cycle over eight slices
offer 4 x 2 / 8 = 1.0 burst per cycle to each slice, so the target of 0.9
bursts per cycle needs 90% of both the port rate and the column bus. On random
rows each request needs an activate, two column commands and a precharge. With
``T_RRD`` = 4 and four activates in ``T_FAW`` = 16, a slice activates at most
once in four cycles, which gives the ceiling of 0.5 bursts per cycle, and the
command bus gives the same figure. The target of 0.45 needs 90% of both.

A port that offered only the head of its buffer would reach about 0.82
requests per cycle with random slices (four heads aimed at eight slices meet
3.31 different slices on average), so each port buffer offers several
requests to different slices at once and keeps request order within a slice.
The Top level section gives its depth and measured rate.

Queues and credits
~~~~~~~~~~~~~~~~~~

The reservation of a response queue entry lasts from the grant to the move
into the port output register: grant register, slice input, reorder-buffer
read, slice output, arrival, port output and release, 7 cycles. A queue of 8
entries per port therefore never stops a port that is granted every cycle.
Each station added on the grant or response path adds one entry, and every
slice link carries the same stations, so that the fixed grant-to-arrival
latency never brings two responses to one port in one cycle.

The request queue of each port in each slice is 32 deep, and the top holds 32
credits per port and slice. A credit returns when the response reaches the
top's arrival register, so the credit loop grows with every station on the
link while the queue depth stays at 32.

Latency
~~~~~~~

A request reaches the queue macro of any slice at edge 4 after acceptance
(port buffer, request grant, crossbar register, slice input register), against
a bound of 6. The registered grant keeps the request allocator and the long
bus of the strip in separate cycles.
A reorder-buffer read reaches the port pins at edge 3 after the read (slice
output, arrival, port output), against a bound of 6. The spare cycles in each
direction leave room for one station on every link.

Timing budgets
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - interface
     - budget
     - what remains inside
   * - ``acc*`` ports, west edge
     - 450 ps input and output delay
     - 628 ps for the port flop and its wire after uncertainty
   * - ``pass_in``, ``pass_out``
     - 555 ps each
     - the station flop in the middle channel, 523 ps for each half of the
       crossing
   * - slice link, at the slice
     - 555 ps input and output delay
     - the slice's own input and output flops, 523 ps each side
   * - slice link, at the top
     - the remaining half period
     - the strip's wires and the crossbar registers
   * - bond array
     - 445 ps setup and 445 ps clock to output
     - about 630 ps for each registered path after uncertainty

The slice budgets are set in the slice's sign-off configuration and may be
rebudgeted once the tile's wires are measured.

Power and drop
~~~~~~~~~~~~~~

The static drop is within 3% per rail at SS and is shared as 2% for the top
grid and 1% inside the slice, since the drops of the levels add. The analysis
takes 1.5 mW for each 128x64 macro and 0.6 mW for each 32x46 macro, 8.4 mW of
SRAM per slice. SLVT cells are at most 25% of the cells at each level and
flat, and LVT is the default Vt.

Floorplan
---------

The outline is a rectangle 1.5 times as tall as wide. With the slice a x b, a
west strip s and channels c, the tile is s + 2a + c wide and 4b + 3c tall. The
slice core follows from 52% utilization of cells, taps and macros. The plan's
estimate of 3,200 um2 of cells, 1,532 um2 of SRAM and about 300 um2 of bond
array gives 9,700 um2 of slice core. With s = 50 um and c = 12 um, 4b + 36 =
1.5 (62 + 2a) and a x b = 9,700 um2 give a = 104.6 um and b = 92.7 um, so a
tile of about 272 x 408 um. The outline is fixed at RTL freeze from the
measured slice area.

The RTL is frozen at commit aa89422, and later RTL changes need a reason from
a report, a review or a failing test. The frozen outline comes from the slice
as built on the earlier outline (run slice 6): after placement, the tree and
repair it held 5,282.3 um2 of standard cells, 84.0 um2 of taps and 1,834.3
um2 of macros, 7,200.6 um2 in all, so its core must be 13,847 um2 at 52%.
With a core margin of 1.08 um, the rule b = 0.375 s + 0.75 a - 0.375 c and
(a - 2.16)(b - 2.16) = 13,847 um2 give a = 129.2 um. The width is rounded up
to the 0.432 um step and the height up to whole row pairs (2.16 um), so that
copies stay on the site and track grid.

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - core (um)
     - die area (um2)
   * - ``pmc_slice``
     - 129.6 x 112.32
     - 127.44 x 110.16, 14,039 um2 (51.3% of the measured area)
     - 14,557
   * - ``pmc_tile``
     - 321.2 x 485.28 (1.511 times as tall as wide)
     - slices, strip and 12 um channels
     - 155,872

* A west strip of about 50 um holds the top logic in port order. The crossbar
  arbiter and register of each slice sit at that slice's row. About 1,300
  wires cross the middle row boundary (four 162-bit request buses, four merged
  137-bit response buses and the control), on M3, M5 and M7 in the strip at no
  more than 70% of the tracks, with M7 over the west column for the rest. The
  Integration notes give the track count per layer at each row boundary.
  The strip's logic is placed at a density of at most 0.45, so that it spreads
  along the whole strip, and every switching port of the tile meets a buffer.
  The flops that drive or take a slice's link pins stand 5 um west of the
  strip's edge, level with their pins, and soft blockages keep logic out of the
  channels between the west column's slices, so that the east column's links
  do not crowd the channels' west ends. The accelerator ports run from north to
  south by port, with ``clk`` at the middle of the west edge. The scan ports
  of chains 0 to 5 stand at the rows of the slices that they enter, and the
  resets, the register port and the other scan ports at the south end.
* The slices stand east of the strip in two columns of four rows, with pins on
  their west edge and the clock pin at its middle (R0, or MX by row), and
  channels of at most 12 um. The links of the west column enter straight from
  the strip. Those of the east column run east through the channels, mostly
  the one next to their row, because their repeaters can stand only in a
  channel, and drop in the middle channel. M6 over the west column is open to
  them without repeaters.
* ``pass_in`` and ``pass_out`` lie over the east column on M7. The 520 station
  flops sit in the channel between rows 2 and 3, under their bits. Each
  ``pass_in`` bit has one repeater under its pin in the channel below the
  north row, kept through repair, since buffers that repair places near the
  pins can stand only in the middle channel beside the north row and drew the
  bits along that row's north edge.
* In a slice, the link pins and the queue macros are to the west, the bond
  array is at the east edge, the reorder-buffer and write data macros lie
  toward the bond array, and the scheduler and scoreboards are in the middle.
  The macros block M1 to M4 and the slice has no horizontal layer above M4, so
  no vertical line through the slice meets more than about 34 um of macro.
  The register files stand side by side along the south edge, each in an x
  range of its own, so that no pocket of logic lies between two of them.
  Macros keep R0 or MY with their pins facing the core, and each pin side
  keeps room for about five hold buffers. A band of 5.4 um along the
  core-facing end of each 128x64 macro and its pin strip is kept free of logic
  by a soft blockage, since the wires from its pins turn around those corners.

Slices route on M1 to M5 and present M1 to M5 obstructions only. The top
routes on M1 to M7, with M6 and M7 for the long buses. M8 and M9 carry power
only.

The slice grid is M1 and M2 rails with M5 straps, which are the slice's power
pins. Over each 32x46 column two more strap pairs of 0.216 um stand in each
2.976 um pitch, and over each 128x64 column one more pair of 0.12 um, all
full height, so that the top feeds them too: the macros' current reaches the
core straps only through 0.12 um of M5 from feed points 16 um apart, which
alone gave 2.6% of drop at the queue macros. The straps reach the register
files' M4 supply pins, 0.096 um bars, through vias whose M4 is 0.120 um tall:
M4 widths may not be an even multiple of the 0.024 um minimum, and the
register files bring no M4 of their own into the layout. The top grid is M8 and M9 straps fed at a regular array of feed points
on M9, with M6 and M7 only as via stacks onto the slice straps and the top's
own rows. The M8 pitch is 15.54 um, an eighth of the slice row pitch, so that
a ``VDD`` and ``VSS`` pair lies in the middle of every channel. Each stack from
M8 down to M5 has four rows of cuts, whose M6 landing (288 nm) is a width of
M6's table, under its 640 nm maximum, and leaves the M6 tracks under the rest
of the strap free. The top's own rows have M5 strap pairs every 10.8 um, and
every 5.4 um east of the strip, where the channels' station flops and clock
leaves stand; the slices keep no halo from them in y, so that they reach
the rails of the channel rows next to each slice. There is one supply pair, ``VDD`` and
``VSS``.

Sizing parameter
----------------

``WINDOW_DEPTH`` (2 to 6) moves the size of the slice most. The plan set it
at the first synthesis to the value nearest 22,000 cells per slice, which is
depth 4 (24,951 cells). At depth 4 a slice makes 0.419 bursts per cycle on
random rows with 40% writes, below the 0.45 that the specification requires,
and depth 5 makes 0.449 to 0.455. The depth is therefore 6, the smallest
depth that meets the random-row target with margin (0.466 to 0.471 for one
slice fed by all four ports), at
31,434 cells per slice. The reorder buffer's tag array and slot state (about
6,900 cells) and the scheduler's readiness and age matrix over 24 candidates
account for most of the growth over the plan's estimate. The top is planned
at about 18,000 cells including the station, and may synthesize nearer
24,000 because its named registers alone come to about 9,000 flops. The run
records give the counts.
