Top level
=========

``pmc_tile`` joins four accelerator ports to eight slices through a request
crossbar and a response crossbar, and holds the register port, the register
file, the refresh stagger timer and the pass-through station. Every port input
goes straight to a flop and every port output comes from one. Both ends of each
slice link are registered, so the top has about half a period for the wire of
each link.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - function
   * - ``u_port_in0`` to ``u_port_in3``
     - ``pmc_port_in``
     - port buffer of 6 requests, request vectors, the port's request bus
   * - ``u_req_xbar``
     - ``pmc_req_xbar``
     - request allocator, crossbar registers, credits, register broadcast,
       refresh ticks
   * - ``u_rsp_xbar``
     - ``pmc_rsp_xbar``
     - response allocator, grant registers, arrival registers, response
       queues, port output registers
   * - ``u_reg_port``
     - ``pmc_reg_port``
     - ``reg_clk`` front end of the register handshake
   * - ``u_reg_file``
     - ``pmc_reg_file``
     - ``clk`` half of the handshake, registers, ``PORT_OPEN``
   * - ``u_refresh_timer``
     - ``pmc_refresh_timer``
     - staggered refresh ticks
   * - ``u_pass_station``
     - ``pmc_pass_station``
     - 520-bit station of the NoC link
   * - ``u_slice0`` to ``u_slice7``
     - ``pmc_slice``
     - the slices, without parameter override

Request path
------------

Port buffer
~~~~~~~~~~~

A port accepts a request into the lowest free of 6 buffer entries. An entry
holds the address, tag, write flag and write data (161 bits) behind its own
clock gate, and the pins feed its flops directly. Fifteen pair bits keep the
arrival order of the entries, so the oldest entry of each slice is known in
every cycle. ``accN_req_ready`` is loaded with ``PORT_OPEN`` and a free entry
after the edge, so it is low through reset and initialization and while
``PORT_OPEN`` is 0.

Each port sends two 8-bit request vectors to the allocator: the slices for which
it holds at least one entry, and those for which it holds at least two. Both are
registered from the state after the edge, so that the allocator starts from
flops. A port that holds a grant for slice s drives the oldest entry for s on
its one request bus (158 bits: bank, row, column, tag, write flag, data) in the
next cycle, and that entry leaves the buffer at the following edge. Requests of
one port to one slice therefore leave in arrival order, while requests to
different slices overtake each other.

Buffer depth
~~~~~~~~~~~~

A port that offers only the head of its buffer reaches about 0.82 requests per
cycle with uniformly random slices, because four heads aimed at eight slices
meet 3.31 different slices on average. The buffer lets the allocator match any
slice for which a port holds an entry. The depth was chosen with a cycle model
of the four ports with uniformly random slices, the credit limit of 32, the
registered grant, the wavefront allocator below and a ready that sees an entry
free only after it has left. The model's minimum and the RTL agree within
0.003.

.. list-table::
   :header-rows: 1

   * - port buffer
     - requests per port per cycle, lowest port, sources always valid
   * - head only (two-entry skid buffer)
     - 0.816
   * - 4 entries
     - 0.880
   * - 5 entries
     - 0.932
   * - 6 entries
     - 0.963
   * - 7 entries
     - 0.979
   * - 8 entries
     - 0.988

Six entries give 7% over the 0.9 needed. At 6 entries an offered load of 0.95
requests per port per cycle is carried with a bounded backlog. With slices that
take 0.45 requests per cycle, sources that are always valid keep every slice
busy 98.1% of the time. The rest is lost when a buffer fills with requests for
one slice whose credits are spent. In the RTL with slices that take one request
per cycle, the four ports reach 0.999, 0.993, 0.982 and 0.963 requests per
cycle.

Request allocator
~~~~~~~~~~~~~~~~~

The allocator matches ports to slices with a wavefront allocator over the 4 x 8
matrix, at most one slice per port and one port per slice in a cycle. Port p
requests slice s when it holds an entry for s and a credit for (p, s). When the
grant register already holds (p, s), that entry and its credit are taken, so
the port must hold a second entry and the counter must show two credits. The
cells with (p + s) mod 8 equal to the priority diagonal are served first, and
the diagonal advances by one every cycle. A cell on the priority diagonal is
always granted when it requests, so a request that stays eligible waits at most
8 cycles. Because four rows meet eight columns, lower-numbered ports are served
a little more often under load (the rates above).

A broadcast of a register write stops the grants for one cycle (below).

Crossbar registers and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice has its own copy of its column of the grant (``g_slice[k]``: valid
and port), which selects one of the four port buses into the slice's crossbar
register. That block, its credit counters and its response register are the
part of the request crossbar that is placed at the slice's row.

.. list-table::
   :header-rows: 1

   * - edge
     - request stage
   * - 0
     - transfer at the port, request held in the port buffer
   * - 1
     - grant register
   * - 2
     - crossbar register
   * - 3
     - slice input register
   * - 4
     - queue macro write

The request latency is 4 edges, against a bound of 6.

Credits
~~~~~~~

Each port holds 32 credits for each slice, one for each slot of its queue. A
credit is spent at the edge at which the request enters the crossbar register.
The response of the slice is also registered at the slice's row, and the credit
returns at the edge after the one at which the response enters the port's
arrival register. Returning it one edge later keeps the counter's adder out of
the link's half period, and only lengthens the credit loop. An assertion checks
that no counter leaves 0 to 32.

Response path
-------------

Response allocator and queue reservation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``done`` pulses of every slice are registered at the top and counted per
port and slice. The response allocator is a second wavefront allocator of the
same form, with its own priority diagonal. Port p requests slice s when the
count shows an announced, ungranted response and the port's response queue has
an unreserved entry. Its decision is loaded into the grant registers of the
links and into a 32-bit grant register. The counts and reservations follow
that register one edge later, and the allocator treats a grant still in it as
taken, so that the counts it sees are those with the grant already applied.

A grant reserves an entry of the port's response queue until one edge after the
response moves into the port output register.

.. list-table::
   :header-rows: 1

   * - edge
     - response stage
   * - k+1
     - grant register (allocation in cycle k)
   * - k+2
     - slice input register
   * - k+3
     - reorder-buffer read
   * - k+4
     - slice output register
   * - k+5
     - arrival register
   * - k+6
     - port output register
   * - k+7
     - reservation returned

The entry can be granted again in cycle k+7, so the loop is 7 cycles and a
queue of 8 entries never stops a port that is granted every cycle. A station on
the grant or response path would add one entry. A cycle model of uniformly
random announcements gives the following rates with 8 entries.

.. list-table::
   :header-rows: 1

   * - allocator
     - offered per port per cycle
     - granted per port per cycle
     - largest count of one port and slice
   * - wavefront
     - 0.90
     - 0.900
     - 6
   * - wavefront
     - 0.95
     - 0.950
     - 8
   * - wavefront
     - 1.00
     - 1.000
     - 25
   * - single-pass round robin, for comparison
     - 0.95
     - 0.950
     - 42

With every count above zero, loops of 7 and 8 cycles still give one grant per
port per cycle, and a loop of 9 gives 8/9 = 0.889.

Arrival, queue and port output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every slice link has the same latency, so the response of a grant reaches the
arrival register exactly four edges after the grant register. The merge of the
eight slice outputs into a port's arrival register is therefore selected by a
three-stage copy of that port's grant, from flops. Two assertions check, for
every port and cycle, that at most one slice sends to the port and that the
slice that sends is the one predicted.

An arrival goes to the port output register when the queue is empty and the
output register is free or being emptied, and otherwise to the tail of the
8-entry queue. The queue entries and the output register have clock gates. The
output register holds valid, tag and data while ``accN_rsp_ready`` is low. A
reorder-buffer read at edge t gives ``accN_rsp_valid`` after edge t+3.

Register port
-------------

The front end in ``reg_clk`` starts an access when ``reg_req`` is high, its
request level, ``reg_ack`` and the synchronized acknowledge level are low, and
the core shows itself initialized. It loads address, write flag and data into
a holding register and raises the request level. The level crosses into
``clk`` through ``pmc_sync``. The ``clk`` half copies the holding register into
``clk`` flops, with the copy enabled by the synchronized level, and performs the
access while its ``initialized`` register is set and the core reset register is
low. In the same edge it loads the read data register (zero after a write) and
raises the acknowledge level. That level returns through ``pmc_sync`` in
``reg_clk``, and ``reg_ack`` and ``reg_rdata`` are loaded together from it.

When ``reg_req`` falls, the front end lowers the request level. The ``clk`` half
then lowers the acknowledge level, and ``reg_ack`` falls, with ``reg_rdata``
cleared, only after the synchronized acknowledge has fallen. A new access
therefore always finds both levels low. The holding register and the read data
register do not change while the level that qualifies them is up, and these
crossings are bounded by a maximum delay of one ``clk`` period.

The ``initialized`` register is set once the core is out of reset and every
slice shows ``init_done``, and the core reset clears it in the edge that clears
the other registers. It reaches the front end through ``u_initialized_sync``.
While the front end sees it low, ``reg_ack`` does not rise, and an access that
is not yet acknowledged is withdrawn: the request level falls, the ``clk`` half
drops its acknowledge level, and the access starts again from the held inputs
once initialization has ended. A write that the ``clk`` half performed just
before the fall, whose acknowledge was already crossing, is undone by the core
reset while its ``reg_ack`` still rises. ``reg_ack`` is therefore synchronized
into ``clk`` (``u_reg_ack_sync``), and a write whose ``reg_ack`` was not seen in
``clk`` by the edge after the core reset synchronizer output falls is marked for
a replay. The replay writes it again from the ``clk`` flops when initialization
has ended, before any new access is captured. The ``clk`` half itself is reset
only by ``reg_rst_n`` synchronized into ``clk``. A pending replay and the access
register that holds its write are kept through that reset, because the host
may already have seen ``reg_ack`` and ended the handshake. The replay is
cleared only in the edge where the core leaves reset, and only if the
synchronized ``reg_rst_n`` is low in that edge or in either of the two edges
before (``handshake_reset_history``), as at power-up. The three edges let
``reg_rst_n`` rise in the same instant as ``rst_n`` whichever of the two
synchronizers resolves first. Otherwise an access is abandoned only when the synchronized
request level falls, so a write is performed in one edge completely or not at
all.

Registers and broadcast
-----------------------

The registers are reset by the core reset. A write to ``TIMING0``, ``TIMING1``,
``TIMING2`` or ``REFRESH`` (the full 8-bit address) updates the top's copy at
the edge e of the access and raises ``cfg_valid`` after it. The allocator
grants nothing in that cycle, so the grant register is empty after e+1, and
every crossbar register takes the write (``cfg_valid``, the address in
``req_col``, the data in ``req_wdata[31:0]``) at e+2. The slices apply it at
e+4. Writes to other addresses are not broadcast.

A write of 1 to ``PORT_EN`` while it is 0 restarts a 10-bit counter at the edge
of the write. ``PORT_OPEN`` is loaded with ``PORT_EN``, all eight ``init_done``
bits and a count of 512, so it rises at edge e+513 and ``accN_req_ready`` at
e+514. A write of 1 while ``PORT_EN`` is 1 does not restart the count. A write
of 0 clears ``PORT_OPEN`` at its own edge, and ready falls one edge later.

Resets
------

Each reset pin is synchronized in its own clock by ``pmc_sync``, and
``reg_rst_n`` is synchronized a second time into ``clk`` for the ``clk`` half
of the handshake. The synchronized core reset is loaded into one register for
the top and into a two-stage pipeline to the slices, whose last stage is one
flop per slice placed at its row.

.. list-table::
   :header-rows: 1

   * - edge (1 is the first that samples ``rst_n`` low)
     - event
   * - 2
     - synchronizer output low
   * - 3
     - top reset register set, slice pipeline stage low
   * - 4
     - top registers cleared, ``accN_req_ready`` and ``accN_rsp_valid`` low;
       ``pmc_slice.rst_n`` low
   * - 5
     - the slice's own reset register set
   * - 6
     - the slice's link outputs (``rsp_valid``, ``done``, ``init_done``)
       cleared

The release follows the same stages. The top resumes at the fourth edge after
``rst_n`` is first sampled high and the slices one edge later. Every register
the top loads from a slice link is cleared by the top's reset, and must find
the slice's outputs already cleared when that reset ends. This holds when the
synchronized reset lasts at least 3 edges. A test with the slices' link timing
passed at 3 cycles of ``rst_n`` and failed at 2, with a credit returned for a
response that the slice sent after the top had left reset. The specified 8
cycles leave at least 5 edges of margin, counting the synchronizer's
uncertainty of one edge at each end.

``reg_rst_n`` resets the front end from the third ``reg_clk`` edge after it
falls, counting the edge that first samples it low, and the ``clk`` half within three ``clk`` edges, so the
acknowledge level is low and the acknowledge synchronizer has flushed before
the front end leaves reset. Tests passed at 1, 2 and 4 ``reg_clk`` cycles. The
``clk`` half is reset through a ``clk`` synchronizer, so ``clk`` must run
while ``reg_rst_n`` is low. Neither reset reaches the pass-through station.

Refresh stagger
---------------

The timer counts from 0 to T - 1 with T = floor(``T_REFI`` / 16), and restarts
at 0 whenever the count reaches T - 1 or more, which covers a new ``T_REFI``.
Slice k gets a tick when the count equals floor(k x T / 8). The tick is
registered in the timer and again in the crossbar register of the link. With
the reset value of ``T_REFI`` (3510) T is 219 and the phases of slices 0 to 7
are 0, 27, 54, 82, 109, 136, 164 and 191.

Pass-through station and scan
-----------------------------

``pass_out`` is a 520-bit register loaded from ``pass_in`` at every edge, with
no reset and no clock gate.

Tile ``scan_in[k]`` enters chain 0 of slice k, the four chains of a slice are
joined in series, and chain 3 of slice k drives tile ``scan_out[k]``. In the RTL
``scan_out[9:8]`` is 0 and ``scan_in[9:8]`` is unused, and the flow adds the
top's own segments. Every module with a clock gate takes ``scan_en`` to the
gate's test enable, and each gate's enable is the functional enable OR the
reset, but for ``u_capture_gate`` in ``pmc_reg_file``: its enable is the
capture OR the synchronized ``reg_rst_n`` while no replay is owed, so that the
access register keeps a write owed a replay through that reset.

Synthesis
---------

Each unit was synthesized alone with Yosys onto the ASAP7 LVT SS libraries
(``$FLOW_HOME/platforms/asap7/lib/NLDM/*LVT_SS*``), with scan flops
(``SDFHx1``) put in place of the plain flops for timing. It was then placed and
buffered by OpenROAD (``repair_design`` and ``repair_timing``) and timed at
1.111 ns with 33 ps uncertainty and a 5% derate. Port inputs on ``acc*`` arrive
at 450 ps and outputs are required 450 ps before the edge. Inputs from other
units arrive at an estimate of their launch and wire: request vectors and
grants at 160 ps, request buses at 600 ps, slice link outputs at 650 ps and
other signals at 300 ps. The slacks are unit-level estimates, without the
tile's clock tree and long wires. The reset input is left out of the table,
because its fanout is buffered as one net across the whole top (in
``pmc_rsp_xbar`` it arrives at 300 ps with 32 ps to spare).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - worst slack (ps)
     - worst path
   * - ``pmc_port_in`` (each of 4)
     - 2,210
     - 1,004
     - 146
     - grant to the request vector registers
   * - ``pmc_req_xbar``
     - 8,922
     - 1,578
     - 62
     - request vectors through the wavefront to the slice's grant copy
   * - ``pmc_rsp_xbar``
     - 17,004
     - 5,844
     - 62
     - grant register through the wavefront to the link grant register
   * - ``pmc_reg_port``
     - 264
     - 79
     - 982
     - request synchronizer (``reg_clk`` paths have 10 ns)
   * - ``pmc_reg_file``
     - 651
     - 176
     - 366
     - slice ``init_done`` to ``PORT_OPEN``
   * - ``pmc_refresh_timer``
     - 322
     - 18
     - 219
     - phase products to the tick registers
   * - ``pmc_pass_station``
     - 1,040
     - 520
     - 364
     - station flops to ``pass_out`` (555 ps budgets)

The whole top, with the slices as black boxes, synthesizes to 35,537 cells
with 12,237 flops and 74 clock gates, against 18,000 to 24,000 planned. The
difference is in the flops. The port buffers hold 4 x 6 entries where the plan
counted two, the response queues hold 4 x 8 entries of 136 bits, and each
flop is mapped with an inverter on its output. The response queues with their
read multiplexers and the 8-to-4 merge make up most of ``pmc_rsp_xbar``. About
1,800 of the flops have a synchronous reset, which the top's reset register
drives through a buffer tree.
