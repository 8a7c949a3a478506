Interface
=========

Pigeon-MC connects four accelerator ports on its west edge to eight bank-group
slices, each of which drives its own hybrid-bond array of 16 DRAM banks. This
manual gives what is seen at the tile's ports and registers, at the slice link
and at the bond array, fully enough to build a checker from. Times are in
cycles of ``clk`` (1.111 ns) unless a clock is named. A signal is sampled at a
rising edge of its clock, and "edge n" counts from the edge at which a
transfer is accepted.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``accN_req_valid``
     - in
     - 1
     - ``clk``
     - request valid (N = 0 to 3)
   * - ``accN_req_ready``
     - out
     - 1
     - ``clk``
     - request ready, from a flop
   * - ``accN_req_addr``
     - in
     - 24
     - ``clk``
     - address of a 128-bit word
   * - ``accN_req_tag``
     - in
     - 8
     - ``clk``
     - tag, returned with the response
   * - ``accN_req_write``
     - in
     - 1
     - ``clk``
     - 1 for a write, 0 for a read
   * - ``accN_req_wdata``
     - in
     - 128
     - ``clk``
     - write data
   * - ``accN_rsp_valid``
     - out
     - 1
     - ``clk``
     - response valid, from a flop
   * - ``accN_rsp_ready``
     - in
     - 1
     - ``clk``
     - response ready
   * - ``accN_rsp_data``
     - out
     - 128
     - ``clk``
     - read data, zero for a write
   * - ``accN_rsp_tag``
     - out
     - 8
     - ``clk``
     - tag of the request
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - register request, four-phase
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - register address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - acknowledge, from a flop
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``pass_in``
     - in
     - 520
     - ``clk``
     - NoC link from the north neighbour
   * - ``pass_out``
     - out
     - 520
     - ``clk``
     - NoC link to the south neighbour
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 10
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 10
     -
     - scan chain outputs

Every output comes from a flop and every input goes to a flop. The scan ports
are declared in the RTL and stitched by the flow. Chains 0 to 7 each pass
through the four chains of one slice and then through part of the top's
``clk`` flops, chain 8 holds the rest of the top's ``clk`` flops and chain 9
the ``reg_clk`` flops. In the RTL, ``scan_out`` carries the slice chains and
the top's segments are added by the flow.

Request port
------------

A request is transferred at an edge where ``accN_req_valid`` and
``accN_req_ready`` are both high. The tile samples address, tag, write flag and
write data at that edge. ``accN_req_ready`` comes from a flop and is low while
the port's request buffer is full, while ``rst_n`` or its initialization is in
progress, and until the ports are opened (see ``CTRL``). ``accN_req_valid`` may
rise and fall at any edge; the tile does not require a valid request to be
held.

Every request gets exactly one response, with the request's tag. The response
of a read carries the 128-bit word. The response of a write has zero data and
is sent once the write data has left the tile for the bond array, so that a
later read from any port that is accepted after the write's response returns
the new data.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - field
     - bits
   * - slice
     - ``addr[2:0]``
   * - column
     - ``addr[7:3]``
   * - bank
     - ``addr[11:8] ^ addr[15:12] ^ addr[19:16] ^ addr[23:20]``
   * - row
     - ``addr[23:12]``

The map is one to one. A 128-bit word is two 64-bit bursts: burst 0 holds
``wdata[63:0]`` and burst 1 ``wdata[127:64]``.

Ordering
--------

* Two requests of one port to one slice take effect in the order in which the
  port sent them when they have the same address. With different addresses
  their DRAM order is free.
* Responses of one port from one slice leave in the order in which that port
  sent the requests. Responses of one port from different slices may
  interleave in any order, and the tag tells them apart.
* Requests of different ports to the same address take effect in an order
  that is free. A read returns the data of one of the writes to that address
  whose order with it is free, or of the last write before them.
* A read accepted after the response of a write to the same address, from any
  port, returns that write's data or a later one.

Response port
-------------

A response is transferred at an edge where ``accN_rsp_valid`` and
``accN_rsp_ready`` are both high. ``accN_rsp_valid``, data and tag come from
flops and hold while ``accN_rsp_ready`` is low. ``accN_rsp_ready`` may stay low
for any time. Requests then stop when credits run out, and no response is lost
or reordered against the rules above.

Latency
-------

Without contention:

* A request accepted at edge 0 is held in the port buffer after edge 0, is
  granted by the request allocator at edge 1, is in the crossbar register after
  edge 2 and in the slice input register after edge 3, and the queue macro of
  its port samples its write enable at edge 4. The bound is 6 edges.
* A reorder-buffer read enable sampled at edge t gives the slice output
  register at t+1, the top's arrival register at t+2 and the port output
  register (``accN_rsp_valid`` high) at t+3. The bound is 6.
* ``pass_out`` at edge n+1 equals ``pass_in`` sampled at edge n.

Every slice link has the same latency in each direction, so grants that the
top issues in different cycles never bring two responses to one port in one
cycle.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``:

#. The host drives ``reg_addr``, ``reg_write`` and ``reg_wdata`` and raises
   ``reg_req``, and holds all four until ``reg_ack`` is high.
#. The tile performs the access in the ``clk`` domain and raises ``reg_ack``.
   After a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
#. The host lowers ``reg_req``.
#. The tile lowers ``reg_ack``. The host may raise ``reg_req`` again from the
   next ``reg_clk`` edge at which ``reg_ack`` is low.

``reg_rdata`` is zero whenever ``reg_ack`` is low. While ``rst_n`` is low or
any slice is initializing, an access is held without acknowledgement and is
performed when initialization ends, so that a write always reaches the top and
every slice. The one exception is an access that the tile performed before
``rst_n`` fell: its ``reg_ack`` can still rise at the first three ``reg_clk``
edges after the fall, since it was already crossing into ``reg_clk``. A read
acknowledged there returns the value from before the reset, and a write
acknowledged there is performed again when initialization ends, even if
``reg_rst_n`` or ``rst_n`` is pulsed again before then, unless ``reg_rst_n`` is
low when ``rst_n`` rises (section Resets gives the margins). Once initialization has ended, ``reg_ack`` rises at most four
``reg_clk`` edges after the edge that first samples ``reg_req``: the two
stages of the acknowledge synchronizer and the acknowledge register take
three, and one more is needed where a synchronizer resolves late. ``reg_clk``
may stop while ``reg_req`` and ``reg_ack`` are low.

Registers
---------

Addresses count 32-bit registers. Unlisted addresses read as zero and ignore
writes, and are acknowledged as usual. Unused bits read as zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - field
     - reset
     - access
   * - 0x00
     - ``CTRL``
     - 0
     - ``PORT_EN``
     - 0
     - rw
   * - 0x01
     - ``STATUS``
     - 7:0
     - ``INIT_DONE``, one bit per slice
     - 0
     - ro
   * -
     -
     - 8
     - ``PORT_OPEN``
     - 0
     - ro
   * - 0x02
     - ``TIMING0``
     - 5:0
     - ``T_RCD``
     - 14
     - rw
   * -
     -
     - 13:8
     - ``T_RP``
     - 14
     - rw
   * -
     -
     - 22:16
     - ``T_RAS``
     - 30
     - rw
   * -
     -
     - 27:24
     - ``T_RRD``
     - 4
     - rw
   * - 0x03
     - ``TIMING1``
     - 7:0
     - ``T_RC``
     - 44
     - rw
   * -
     -
     - 13:8
     - ``T_FAW``
     - 16
     - rw
   * -
     -
     - 18:16
     - ``T_CCD``
     - 1
     - rw
   * -
     -
     - 27:24
     - ``T_RTP``
     - 4
     - rw
   * - 0x04
     - ``TIMING2``
     - 4:0
     - ``CL``
     - 14
     - rw
   * -
     -
     - 12:8
     - ``CWL``
     - 4
     - rw
   * -
     -
     - 21:16
     - ``T_WR``
     - 14
     - rw
   * - 0x05
     - ``REFRESH``
     - 8:0
     - ``T_RFC``
     - 144
     - rw
   * -
     -
     - 29:16
     - ``T_REFI``
     - 3510
     - rw
   * - 0x06
     - ``ID``
     - 31:0
     - constant ``0x504D4301``
     - 
     - ro

All registers are reset by ``rst_n``. The timing fields are counts of ``clk``
cycles. The supported values are 1 or more for every field, 2 to 31 for
``CL`` and ``CWL``, ``CL`` at least ``CWL``, and ``T_REFI`` at least the bound
of section Refresh. Values outside that range give undefined DRAM timing, and a
``T_REFI`` below the bound can leave requests without a response.

A write to a timing register is broadcast to every slice in one cycle and
applies to commands issued after it. Timing registers must be written only
while ``PORT_EN`` is 0 and no request is outstanding.

``PORT_OPEN`` is 1 when ``PORT_EN`` is 1, every slice has finished
initialization and 512 cycles have passed since ``PORT_EN`` was written to 1
while it was 0. A write of 1 while ``PORT_EN`` is already 1 does not restart
the count. Only writes to addresses 0x02 to 0x05 are broadcast to the
slices.
``accN_req_ready`` can be high only while ``PORT_OPEN`` is 1. The delay lets any
refresh issued under the previous timing values finish before the first
activate, whatever values have been programmed since. Clearing ``PORT_EN``
closes the ports at once; requests already accepted complete as usual.

Refresh
-------

Every bank of every slice is refreshed once in every ``T_REFI`` cycles. Slice k
receives a refresh tick every T = floor(``T_REFI`` / 16) cycles, at the phase
floor(k * T / 8) of the top's tick counter, and issues one per-bank refresh for
each tick. The bounds use these sums of timing fields:

* P = max(``T_RP``, ``T_RC`` - ``T_RAS``), from a precharge to the next
  activate or refresh of the bank
* S = max(``T_RAS``, ``T_RCD`` + ``T_CCD`` + 2 + max(``T_RTP``, ``CWL`` + 1 +
  ``T_WR``)), from an activate to the precharge after one request
* F = max(``T_RFC``, S + P) + 3

``T_REFI`` must be at least

   16 ceil((``T_RFC`` + max(``T_RRD``, ``T_FAW``) + S + P + 64) / 16),

so that every round of 16 ticks leaves each bank, besides its refresh, the time
to open a row, serve one request and close the row again. The bound is 288 at
the reset values. With ``T_RCD`` 63, ``T_RP`` 63, ``T_RAS`` 127, ``T_RRD`` 15,
``T_RC`` 255, ``T_FAW`` 63, ``T_CCD`` 7, ``T_RTP`` 15, ``T_WR`` 63, ``CL`` 14
and ``CWL`` 4, S is 140 and P is 128, and the bound is 912 with ``T_RFC`` 511
and 704 with ``T_RFC`` 300.

A refresh issues within D cycles of its tick, with D = T + F while F is less
than T, and D = max(T, F + 61) + F + 61 otherwise.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - leaves alone
   * - ``rst_n``
     - 8 ``clk`` cycles
     - every ``clk`` register but the register port handshake and the
       pass-through station; every request and response in flight; the
       timing registers, ``CTRL`` and the slices' copies
     - the ``reg_clk`` domain, the handshake's ``clk`` half, ``pass_out``,
       the DRAM contents
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - the ``reg_clk`` front end and the handshake's ``clk`` half (through
       ``reg_rst_n`` synchronized into ``clk``)
     - every other register, the DRAM contents

Both resets are asynchronous at the pins, active low, and synchronized in their
own domains, so either clock must run while its reset is low. Either may be
asserted alone, in any cycle, or both together in any order.

At power-up both resets must be low together for at least 4 ``reg_clk``
cycles, and ``reg_rst_n`` must rise in the same instant as ``rst_n`` or later;
one power-on source driving both pins meets this. The write owed a second
performance after a core reset (section Register port) is cleared when
``reg_rst_n`` falls at least 1 ``clk`` cycle before ``rst_n`` rises and rises in
the same instant as ``rst_n`` or later, and that is how the power-up reset
clears it. It is kept when ``reg_rst_n`` is high from 3 ``clk`` cycles before
``rst_n`` rises until 2 ``clk`` cycles after, so ``reg_rst_n`` alone, or a
``reg_rst_n`` pulse that ends at least 3 ``clk`` cycles before ``rst_n`` rises,
leaves it alone. Outside these two cases (``reg_rst_n`` rising less than 3
``clk`` cycles before ``rst_n``, or falling less than 1 ``clk`` cycle before or
less than 2 after it) the write may be cleared or kept, since each of the two
resets' synchronizers into ``clk`` can resolve one edge late.

From the fourth ``clk`` edge after ``rst_n`` falls and until the ports are
opened again, ``accN_req_ready`` and ``accN_rsp_valid`` are low. The three edges
before are the reset synchronizer and the first register of the reset
pipeline. A request accepted before
the fourth edge gets no response, and a response transferred before it is
valid. A register access in progress is held and
completes once initialization ends, but for one whose ``reg_ack`` rises at the
first three ``reg_clk`` edges after the fall (section Register port). A write
acknowledged before the fall is lost with the other registers, except that one
acknowledged up to two ``clk`` cycles before the fall can be performed again when
initialization ends.

From the third ``reg_clk`` edge after ``reg_rst_n`` falls and while it stays
low, ``reg_ack`` is low and ``reg_req`` is ignored. ``reg_ack`` and ``reg_rdata`` are
not valid from the fall of ``reg_rst_n`` until that edge. Because the handshake's
``clk`` half is reset through a synchronizer in ``clk``, ``clk`` must run
while ``reg_rst_n`` is low. An
access in progress is abandoned: a read returns nothing, and a write has either
been performed completely, in the top and every slice, or not at all. The
host restarts it after the reset.

After ``rst_n`` each slice initializes the DRAM, which keeps its contents
through the reset:

#. no command for 512 cycles, during which read data returning from before the
   reset is ignored;
#. a precharge of each of the 16 banks, one a cycle;
#. 64 cycles without a command;
#. a refresh of each bank, one a cycle;
#. 512 cycles without a command, and then ``init_done``.

Every spacing in that sequence is at least the largest count that the timing
fields can hold, so the sequence is safe whatever the array needs. A write whose
data had not reached the array when ``rst_n`` fell leaves that burst's DRAM
contents undefined.

Pass-through
------------

``pass_out`` is a register loaded from ``pass_in`` at every ``clk`` edge. It
has no reset and no clock gate, so the link is carried through every state of
``rst_n`` and ``reg_rst_n``. Bit i of ``pass_out`` lies at the same x as bit i
of ``pass_in``.

Slice link
----------

``pmc_slice`` has these ports besides ``clk``, ``rst_n`` (synchronous, driven
by the top), ``scan_en``, ``scan_in[3:0]`` and ``scan_out[3:0]``. Every input
goes straight to a flop and every output comes straight from a flop.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``req_valid``
     - in
     - 1
     - a request for the queue of port ``req_port``
   * - ``req_port``
     - in
     - 2
     - accelerator port
   * - ``req_bank``
     - in
     - 4
     - bank
   * - ``req_row``
     - in
     - 12
     - row
   * - ``req_col``
     - in
     - 5
     - column; with ``cfg_valid``, the register address
   * - ``req_tag``
     - in
     - 8
     - tag
   * - ``req_write``
     - in
     - 1
     - write flag
   * - ``req_wdata``
     - in
     - 128
     - write data; with ``cfg_valid``, the register data in bits 31:0
   * - ``cfg_valid``
     - in
     - 1
     - a register write, never with ``req_valid``
   * - ``ref_tick``
     - in
     - 1
     - one refresh owed
   * - ``grant_valid``
     - in
     - 1
     - send the next response of port ``grant_port``
   * - ``grant_port``
     - in
     - 2
     - port of the grant
   * - ``rsp_valid``
     - out
     - 1
     - a response
   * - ``rsp_port``
     - out
     - 2
     - its port
   * - ``rsp_tag``
     - out
     - 8
     - its tag
   * - ``rsp_data``
     - out
     - 128
     - read data, zero for a write
   * - ``done``
     - out
     - 4
     - one more response of that port is ready to leave
   * - ``init_done``
     - out
     - 1
     - initialization has finished

The top sends a request only while it holds a credit for that port and slice.
Each port has 32 credits in each slice. A credit is spent when the request
enters the crossbar register and returned one edge after the response enters
the top's arrival register. A slot (port, sequence number) holds the request, its write
data and its reorder-buffer entry from arrival until its response leaves.

``done[p]`` pulses once for each response of port p, in the order of arrival
at the slice, once it is ready to leave: a read when both bursts are in the
reorder buffer, a write when its burst 1 data has been read from the write
data macro. The top grants port p of a slice only while it counts an
announced, ungranted response there. A grant sampled by the slice input
register at edge g gives ``rsp_valid`` at the slice output at edge g+2. A
register write with ``cfg_valid`` uses the register addresses above, in
``req_col``, and is applied at the next edge. Ticks that arrive before
``init_done`` are dropped.

Bond array
----------

``pmc_bond_array`` is a black box with ``clk``, ``cmd_valid``,
``cmd_code[2:0]``, ``cmd_bank[3:0]``, ``cmd_row[11:0]``, ``cmd_col[5:0]``,
``wr_valid``, ``wr_data[63:0]``, ``rd_valid`` and ``rd_data[63:0]``.
``cmd_col`` holds the column in bits 5:1 and the burst in bit 0.

.. list-table::
   :header-rows: 1

   * - ``cmd_code``
     - command
   * - 0
     - activate (``cmd_row`` is the row)
   * - 1
     - precharge
   * - 2
     - read
   * - 3
     - write
   * - 4
     - refresh
   * - 5 to 7
     - reserved, an error

A command is taken at the edge where ``cmd_valid`` is high. For a write taken
at edge c, ``wr_valid`` is high and ``wr_data`` holds the burst at edge c +
``CWL``, and ``wr_valid`` is low at every other edge. For a read taken at edge
c, ``rd_valid`` is high and ``rd_data`` holds the burst at edge c + ``CL``, and
``rd_valid`` is low at every other edge.

Each rule below binds two commands taken at edges a and b (b later): b - a is
at least the figure given. "Same bank" means the same slice and bank.

.. list-table::
   :header-rows: 1

   * - first
     - second
     - bank
     - spacing
   * - activate
     - read or write
     - same
     - ``T_RCD``
   * - activate
     - precharge
     - same
     - ``T_RAS``
   * - activate
     - activate
     - same
     - ``T_RC``
   * - precharge
     - activate or refresh
     - same
     - ``T_RP``
   * - read
     - precharge
     - same
     - ``T_RTP``
   * - write
     - precharge
     - same
     - ``CWL`` + 1 + ``T_WR``
   * - refresh
     - activate or refresh
     - same
     - ``T_RFC``
   * - activate
     - activate
     - other
     - ``T_RRD``
   * - read or write
     - read or write
     - any
     - ``T_CCD``

No more than four activates of a slice lie in any ``T_FAW`` consecutive
edges. A read or a write needs its bank open and carries the open row in
``cmd_row``. An activate or a refresh needs its bank closed. A precharge of a
closed bank is allowed, leaves it closed and starts ``T_RP`` again.
``cmd_row`` is not used by a precharge or a refresh, and ``cmd_col`` only by a
read or a write. Commands take effect in the order taken, so a read that
follows a write to the same burst returns the write's data even while that
data is still on its way (``CL`` is at least ``CWL``). The simulation model
reports every command that breaks one of these rules as an error.

``rd_data`` holds the last burst while ``rd_valid`` is low, and the slice must
not use it then. The array needs 20 ps of hold on every input, and its outputs
may change from 0 ps after the clock edge, although they are valid only 445 ps
after it.

A burst that was never written reads as {~K, K}, with the 32-bit
K = {10'b0, burst, bank, row, column}. The bank array keeps its contents
through a reset of the tile.

SRAM macros
-----------

Each slice holds eight 1R1W macros behind ``pmc_ram_32x46`` and
``pmc_ram_128x64``, with one clock. A read whose enable is sampled at edge n
gives its data after edge n until the next read. A read and a write of the same
address at the same edge are never issued, and the model reports one as an
error. The mask pins are tied so that every write stores the whole word.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - index
     - contents
   * - queue 0 to 3
     - 32x46
     - sequence number
     - {stamp[15:0], write, tag[7:0], column[4:0], row[11:0], bank[3:0]}
   * - ``wd0``, ``wd1``
     - 128x64
     - {port, sequence number}
     - write data burst 0, burst 1
   * - ``rob0``, ``rob1``
     - 128x64
     - {port, sequence number}
     - read data burst 0, burst 1
