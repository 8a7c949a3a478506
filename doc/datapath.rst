Slice datapath
==============

The slice datapath takes a request from the slice link into its slot, sends
its write data to the bond array at the write latency, tags the read data that
comes back, and returns each port's responses in order. It is built from four
units around the scheduling core described in Slice scheduling.

.. list-table::
   :header-rows: 1

   * - unit
     - contents
   * - ``pmc_slice_in``
     - link input register, write pointers, arrival stamp, the slice's copy
       of the timing registers
   * - ``pmc_bond_if``
     - command register, write data macros ``u_wd0`` and ``u_wd1``, write
       delay line, write data register, read data register, read tag FIFO
   * - ``pmc_rob``
     - reorder-buffer macros ``u_rob0`` and ``u_rob1``, tag array, slot
       state, announce and send pointers
   * - ``pmc_slice_out``
     - link output register

Edges are counted as in the Interface manual. A register that loads at edge n
shows its new value from edge n to edge n+1, and a macro read whose enable is
sampled at edge n gives its data after edge n.

Slots and pointers
------------------

A slot is {port, seq}, 7 bits, where seq is the 5-bit sequence number of the
request within its port. The same slot addresses the write data macros, the
reorder-buffer macros and the tag array, and seq alone addresses the port's
queue macro. Each port has three pointers in the datapath, all 5 bits wide,
0 after reset and wrapping from 31 to 0.

.. list-table::
   :header-rows: 1

   * - pointer
     - unit
     - advances at the edge where
   * - write pointer
     - ``pmc_slice_in``
     - a request of the port is written to its queue (edge 3)
   * - announce pointer
     - ``pmc_rob``
     - ``done`` of the port loads into the output register
   * - send pointer
     - ``pmc_rob``
     - the reorder buffer is read for a grant of the port

The top holds 32 credits per port and slice, so no port has more than 32
slots in use and the write pointer never overtakes the send pointer. The
datapath does not check this.

Input register
--------------

Every link input is loaded into a flop at every edge. ``req_valid``,
``cfg_valid``, ``ref_tick`` and ``grant_valid`` are cleared by reset, which is
the only gate in front of their flops, and the other fields are not reset. A request sampled at edge 2 is
passed on in the cycle after edge 2, and three writes take place at edge 3:

* the queue macro of port ``req_port`` stores the entry at the port's write
  pointer;
* for a write, ``u_wd0`` stores ``req_wdata[63:0]`` and ``u_wd1`` stores
  ``req_wdata[127:64]`` at the slot;
* the reorder buffer stores the tag and write flag of the slot and marks it
  pending.

The write pointer of the port and the arrival stamp advance at the same edge.

.. list-table::
   :header-rows: 1

   * - queue entry bits
     - field
   * - 45:30
     - arrival stamp
   * - 29
     - write
   * - 28:21
     - tag
   * - 20:16
     - column
   * - 15:4
     - row
   * - 3:0
     - bank

The arrival stamp counts the requests written to any queue of the slice. It
is 16 bits wide, 0 after reset, and wraps. Each entry carries the count before
its own request, so the first request after reset has stamp 0.
``newest_stamp`` is the stamp of the latest request written to a queue, which
reads 0xFFFF after reset.

A register write sampled at edge n (``cfg_valid``, address in ``req_col``,
data in ``req_wdata[31:0]``) updates the slice's copy at edge n+1. The slice
copies every timing field of addresses 0x02 to 0x05 except ``T_REFI``, with
the bit positions and reset values of the Interface manual, section
Registers. Writes to any other address leave the slice unchanged.

``ref_tick`` and ``grant_valid`` with ``grant_port`` are used straight from
the input register, so a grant sampled at edge g is acted on in the cycle
after edge g.

Commands and write data
-----------------------

The scheduler's command of one cycle loads the command register at the end of
that cycle, and the bond array takes it one edge later. For a command taken by
the array at edge c, ``cmd_valid``, ``cmd_code``, ``cmd_bank``, ``cmd_row``
and ``cmd_col`` (column in bits 5:1, burst in bit 0) load at edge c-1. Every
field loads at every edge and only ``cmd_valid`` is reset.

Write data leaves the write data macros through a delay line. Stage 0 is the
command register itself, and stages 1 to 29 hold the valid bit, slot and
burst of a write, one stage further at each edge, so stage k holds a write
taken at edge c from edge c-1+k. The macro of the burst (``u_wd0`` for burst
0, ``u_wd1`` for burst 1) is read from stage ``CWL`` - 2, and the write data
register passes the data to the array one edge later.

.. list-table::
   :header-rows: 1

   * - edge
     - write burst taken at c
   * - c-1
     - command register loads (stage 0)
   * - c
     - bond array takes the command
   * - c + ``CWL`` - 2
     - macro samples the read of the slot from stage ``CWL`` - 2; for burst
       1, ``write_done`` loads with the slot
   * - c + ``CWL`` - 1
     - ``wr_valid`` and ``wr_data`` load; for burst 1, the reorder buffer
       marks the write complete
   * - c + ``CWL``
     - bond array takes ``wr_data``

Stage 0 serves ``CWL`` = 2 and stage 29 serves ``CWL`` = 31. With ``CWL``
below 2 no stage is selected and no write data is sent. All writes share one
``CWL``, so bursts leave the line in the order they were taken, at most one
per edge, and ``wr_valid`` is high at exactly the edges c + ``CWL``.

A burst's valid bit is dropped at the stage after its tap, so no write stays
in the line once its data has been read. A later change of ``CWL`` therefore
finds the line empty. Without the drop, a write response returned at a small
``CWL`` would leave valid bits in the deeper stages, and a larger ``CWL``
written right after the response would send them to the array again. A
change of ``CWL`` while a write still waits for its data read sends that data
at the wrong edge, which the Interface manual rules out by allowing timing
writes only while no request is outstanding.

The write data register has a clock gate that opens for one edge after each
macro read, so ``wr_data`` holds the last burst sent while ``wr_valid`` is
low.

Read data and tags
------------------

``rd_valid`` and ``rd_data`` are loaded into the read data register at every
edge. The read tag FIFO gives each returning burst its slot and burst. It
takes every read from the command register at edge c, when the array takes
the read, and the data of that read loads the read data register at edge
c + ``CL``. In the following cycle ``read_done`` carries the slot, burst and
data to the reorder buffer, and the FIFO releases the entry at edge
c + ``CL`` + 1. The array returns reads in the order it took them, so the
FIFO order is the return order.

An entry is held for ``CL`` + 1 cycles and the array takes at most one read an
edge, so at most ``CL`` + 1 entries are in use. ``CL`` can be 31, so the FIFO
has 32 entries of 8 bits (slot and burst). It has no full or empty flag, and a
push and a pop at the same edge are allowed when all 32 are in use.

``init_active`` is high from reset until the initialization sequence ends.
While it is high, returning data is dropped and the FIFO read pointer holds,
which discards the read data of commands taken before a reset.

Reorder buffer
--------------

The reorder buffer keeps the read data of every slot in ``u_rob0`` (burst 0)
and ``u_rob1`` (burst 1), indexed by slot. In flops it keeps, for each slot,
the tag and the write flag, written at arrival, and three state bits.

.. list-table::
   :header-rows: 1

   * - state bit
     - set at
     - cleared at
   * - pending
     - arrival (edge 3)
     - the edge at which the slot's ``done`` loads into the output register
   * - ready0
     - arrival of a write, or the edge after ``read_done`` of burst 0
     - arrival of a read
   * - ready1
     - the edge after ``read_done`` of burst 1, or the edge after
       ``write_done``
     - arrival

A slot is complete when all three bits are set. Read data is written into its
macro at the same edge as its ready bit, which is edge c + ``CL`` + 1 for a
burst taken at c. A write is complete at edge c + ``CWL`` - 1 for its burst 1
taken at c, one edge after that burst was read from ``u_wd1``. The scheduler
issues a write's burst 0 before its burst 1, so burst 0 has been read by then
as well.

Each port's announce pointer names its oldest slot that has not been
announced. While that slot is complete, ``done`` of the port is driven to the
output register, and at the edge where the output register loads it the
pointer advances and pending clears. A port therefore announces at most one
response an edge, in the order of arrival.

.. list-table::
   :header-rows: 1

   * - response
     - earliest edge of ``done`` at the slice output
   * - read, last burst taken at c
     - c + ``CL`` + 2
   * - write, burst 1 taken at c
     - c + ``CWL``

A response waits longer only for the responses of its port that arrived
before it.

For a grant sampled by the input register at edge g, both macros are read at
the slot {``grant_port``, send pointer} at edge g+1, and the send pointer of
the port advances at the same edge. The slot is free from then on, and a new
request of the port may take it. The response register holds the slot from
edge g+1, and the tag, the write flag and the macro data are combined into
``rsp_tag`` and ``rsp_data``, which is {burst 1, burst 0} for a read and zero
for a write.

.. list-table::
   :header-rows: 1

   * - edge
     - grant sampled at g
   * - g
     - input register samples ``grant_valid`` and ``grant_port``
   * - g+1
     - ``u_rob0`` and ``u_rob1`` sample the read, send pointer advances
   * - g+2
     - output register loads ``rsp_valid``, ``rsp_port``, ``rsp_tag`` and
       ``rsp_data``

The top grants a port only for a response that has been announced and not yet
granted, so the send pointer never passes the announce pointer. The reorder
buffer does not check this, and a grant without an announced response sends
the stale contents of the next slot.

No macro is read and written at the same address at one edge. A slot is read
for a grant only after both its bursts have been written, and it is written
again only after a new arrival, which follows the grant. In the same way the
write data macros are written at arrival and read only after the scheduler
has taken the request from its queue.

Output register
---------------

Every link output comes from a flop loaded at every edge. ``rsp_valid``,
``done`` and ``init_done`` are cleared by reset. ``rsp_port``, ``rsp_tag``
and ``rsp_data`` are not reset and are meaningful only with ``rsp_valid``.

Reset
-----

Reset is the slice's internal reset, one flop after ``rst_n``.

.. list-table::
   :header-rows: 1

   * - unit
     - cleared by reset
     - kept
   * - ``pmc_slice_in``
     - input register valid bits, write pointers, arrival stamp, timing
       copies (to their reset values)
     - input register fields
   * - ``pmc_bond_if``
     - ``cmd_valid``, delay line valid bits, ``wr_valid``, ``write_done``,
       read data register valid, FIFO pointers
     - command fields, slots in the delay line and FIFO, macro contents
   * - ``pmc_rob``
     - pending bits, announce and send pointers, response register valid
     - ready bits, tag array, response slot, macro contents
   * - ``pmc_slice_out``
     - ``rsp_valid``, ``done``, ``init_done``
     - ``rsp_port``, ``rsp_tag``, ``rsp_data``

A write whose command register was loaded before reset still reaches the
array as a command. Its data is never sent, which leaves that burst undefined
as the Interface manual, section Resets, states.

Clock gates
-----------

Every gate is a ``pmc_clock_gate`` whose enable is the functional enable OR
reset and whose test enable is ``scan_en``.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - functional enable
   * - timing copy of each of the addresses 0x02 to 0x05
     - 23, 21, 16, 9
     - ``cfg_valid`` with that address in the input register
   * - write delay line, stages 1 to 29
     - 261
     - a write in the command register or any stage
   * - write data register
     - 64
     - a macro read in the previous cycle
   * - each read tag FIFO entry
     - 8
     - a read in the command register and the FIFO write pointer at that
       entry
   * - each tag array entry
     - 9
     - an arrival at that slot
