Slice testbench
===============

The slice testbench (``pmc_slice_tb``) drives one ``pmc_slice`` (instance
``dut``) at its slice link and takes the place of the top: it holds the
credits, grants announced responses, sends refresh ticks and writes the timing
registers with ``cfg_valid``. It is built by Verilator with ``--binary
--timing`` from the slice RTL, the models of the two SRAM macros and of the
bond array, and the bench package ``pmc_bench_pkg``, and runs once for each
entry of its plusargs list with ``+period_ns=1.111`` added last. The bench
sees the design only at its ports and through the package's logs of bond
array commands, queue macro writes and macro reads. It is written from the
Interface manual (sections Slice link, Bond array, SRAM macros, Resets,
Refresh and Registers) and from the rules of Slice scheduling and Slice
datapath.

Testbench
---------

``clk`` runs at the period given by ``+period_ns``. The bench drives every
input at the falling edge, half a cycle before the edge that samples it, and
reads every output at the falling edge after the edge that launched it.
``scan_en`` and ``scan_in`` are held at zero. Every run starts with ``rst_n``
low for 12 cycles, sets ``pmc_bench_pkg::reset_done`` four cycles into the
reset, and waits for ``init_done``. Edges are counted as in the Interface
manual, so a request driven for the slice input register to sample at edge 2
is written into its queue macro at edge 3.

The bench keeps the rules that the top keeps, with the top's own registers in
the loop:

* A request is sent only on a credit of its port, 32 for each port. A credit
  returns with the response seen after edge R, and the slice samples the next
  request on it at edge R + 3 at the earliest, after the top's arrival and
  crossbar registers.
* A done pulse seen after edge D adds one response to the port's count, and
  the slice samples its grant at edge D + 3 at the earliest. At most one grant
  is sent a cycle, for one port.
* At most one request or register write is sent a cycle. While ``req_valid``,
  ``cfg_valid`` and ``grant_valid`` are low, their fields carry random values.

The tag of a request counts the requests of its port. The memory model keeps,
for each address (bank, row and column), the writes that a read may still
return under the Interface manual, section Ordering. A write comes before a
request of its own port that was sent after it, and before any request
sampled after the write's response. A read must return the whole 128-bit word
of a write that is not followed by another write before the read, where a
later write of the read's own port does not count. With one port on an
address this is exactly the last write of that port sent before the read.
An address that was never written holds the bond array's pattern {~K1, K1,
~K0, K0}, with Kb = {10'b0, b, bank, row, column}. After a reset, an address
with a write in flight holds unknown data until it is written again.

Timing values for the bond array
--------------------------------

The bond array model checks every command against the timing values in
``pmc_bench_pkg``, which the bench keeps equal to the slice's copies. The
bench writes the timing registers only with no request in flight, and sends
all four registers each time, with random values in the unused bits. At the
write it sets the package to the shorter of the old and new value of every
spacing and to the new ``CL`` and ``CWL``. It then sends no request for the
longest spacing of either set plus 16 cycles, because a refresh issued under
the old values may still be running, and sets the new values. Four cycles
after ``rst_n`` falls, once the commands of before the reset have left, the
package returns to the reset values together with the slice's copies.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - responses
     - ``rsp_valid`` exactly at edge g + 2 for a grant sampled at edge g, for
       the port granted and the oldest request of that port, with its tag and
       the read data of the memory model, or zero for a write
   * - reorder buffer
     - for a read, ``rob0`` and ``rob1`` read at the slot {port, sequence
       number} at edge g + 1
   * - done
     - one pulse for each request, in the order the port sent them; for a
       read only after both read commands and ``CL``, for a write only after
       its burst 1 data was read from ``wd1``
   * - queue macro
     - the queue of the request's port samples its write at edge 3, at the
       sequence number, with bank, row, column, tag, write flag and a stamp
       that counts the requests from 0 after reset
   * - write data macros
     - each burst of a write read once from ``wd0`` or ``wd1``, after its
       write command, with the data written; no read of a slot that holds no
       write
   * - column commands
     - every read and write command matches a request in flight with the
       same bank, row, column and burst and of the same kind, issued after its
       queue write; of two requests of a port to one address, the older takes
       it; on a word that several ports use, the command is matched to a
       request by the ``wd0`` or ``wd1`` read of a write, which follows the
       write commands in order, and by the done of a read
   * - array words
     - the write whose data each burst of the array holds follows from the
       ``wd0`` and ``wd1`` reads; once both writes that the two bursts of a
       word come from have had both bursts read, they are one write
   * - wait bound
     - with the reset timing set, the oldest request that has not issued its
       last burst issues it within 146 edges of the later of its sample edge
       and the last burst of the request that was oldest before it, within
       370 edges when its bank is refreshed during the wait, and within the
       larger of 146 and 190 - a edges when its bank was refreshed a edges
       before the wait began (144, 368 and 188 - a decision cycles in Slice
       scheduling, plus the command's two registers)
   * - starvation
     - no read or write command of a bank, other than the burst 1 of a
       request whose burst 0 has issued, for a request that is younger than
       a request of that bank to another row, once the bank has been open
       with its row and the older request in its window for 70 edges (the
       limit of 63 cycles, the registered readiness and the two command
       registers, with margin); a request counts as in its window 10 edges
       after it became one of the six oldest of its port without a last
       burst
   * - idle precharge
     - at an edge that takes no command, no bank is open that no request in
       flight uses, once its ``T_RAS``, ``T_RTP`` and write recovery have run
       out, 4 edges have passed since its last read or write, and 3 more
       edges of margin (not checked for 600 edges after a register write)
   * - overdue refresh
     - no read or write of a bank from 8 edges after the tick that makes its
       refresh overdue (the second owed) until that refresh, but for those of
       the oldest request in flight up to its burst 1; checked only while no
       later tick makes a second refresh overdue, because several targets
       need not be refreshed in the order in which they were chosen
   * - reset
     - from the second edge after ``rst_n`` is first sampled low, ``done``,
       ``rsp_valid`` and ``init_done`` are low, and from the fourth no
       command is taken, until initialization
   * - initialization
     - counted from the first edge that samples ``rst_n`` high: precharges of
       banks 0 to 15 at edges 514 to 529, refreshes of banks 0 to 15 at edges
       594 to 609, no other command, and ``init_done`` at edge 1121 (the
       schedule of Slice scheduling, which meets the 512, 64 and 512 quiet
       cycles of the Interface manual); no ``done`` or response meanwhile
   * - refresh
     - ticks that the slice samples before ``init_done`` are dropped (those of
       the last three edges before it may count either way); after
       ``init_done`` the refreshes never outnumber the ticks, every 16
       refreshes cover the 16 banks, and the refresh owed by a tick sampled
       at edge s reaches the array by edge s + T + F + 3, with T and F as in
       the Interface manual, section Refresh, whenever F is less than T
   * - DRAM timing
     - the bond array model raises ``$error`` on every command that breaks a
       spacing, the bank state or the data timing of the Interface manual,
       section Bond array, and the macro models on a read and a write of one
       address at one edge; the array and the macros act only at rising
       edges of ``clk``
   * - end of run
     - no request, done or grant is left over and every credit is back

A run passes when its last line is ``BENCH PASS``. Every failed check prints
a line starting with ``BENCH FAIL`` with the cycle, and the run carries on,
except that Verilator stops a run at the first ``$error`` of a model. A
watchdog ends every run after a fixed number of cycles, and every run drains
its traffic at the end with a limit of 3,000 cycles.

Runs
----

.. list-table::
   :header-rows: 1

   * - plusargs
     - drives
     - checks beyond the common ones
   * - ``+test=timings``
     - random reads and writes from four ports over random banks, four rows
       and the port's own columns, with refresh ticks, under three timing
       sets: every field at its largest value (``CL`` and ``CWL`` 31,
       ``T_RFC`` 511), a random legal set with ``CL`` 31 and ``CWL`` 2, and
       every field at its smallest value with ``CL`` and ``CWL`` 2 and
       ``T_RFC`` 480; last, ``CWL`` raised from 2 to 31 a few cycles after the
       response of a write
     - at least 50 responses per port
   * - ``+test=load_bypass``
     - a second request sampled at each edge from 12 before to 1 after the
       one at which the slice issues the activate, the idle precharge or the
       last burst of a first request to the same bank, measured beforehand
       on the first request alone: same row and other row, other port and
       same port, read and write, and the same address of the same port
       (read after write, write after read, write after write, read after
       read); then chains of 12 requests of one port to one bank, which fill
       the window so that entries load in the cycle an entry leaves; all with
       the reset timing set and again with ``T_RAS`` 6, ``T_RC`` 20,
       ``T_RTP`` 12, ``T_WR`` 20 and ``T_CCD`` 2, so that read or write
       recovery and not ``T_RAS`` sets the precharge; first, with ``T_RCD``
       63, ``T_RAS`` 1 and ``T_RC`` 15, a read in each window slot of each
       port followed by misses of its bank from the other ports, and 48
       trials of 24 requests over the 16 banks that leave each window slot
       alone in each bank in turn
     - every trial drained, none stuck; with ``T_RCD`` far above ``T_RAS``
       a row closed under a waiting hit by a younger miss or an idle
       precharge closes again at every activate, so the trial never drains
   * - ``+test=hammer``
     - ports 1 to 3 reading one row of bank 3 without gaps (0%, 30% and 100%
       writes) while port 0 sends one read to another row of bank 3, with and
       without refresh ticks; then, without ticks, each port in turn as the
       victim, behind 0 to 5 reads of its own to the hammered row and ahead
       of reads of its own that fill its window, so that the victim takes
       every window slot
     - the lone victim's first burst within 271 edges of its sample edge, or
       495 when bank 3 is refreshed (268 and 492 cycles from the push in
       Slice scheduling)
   * - ``+test=refresh``
     - 12 ticks 30 cycles apart and, 200 cycles later, 8 ticks on
       consecutive edges, which cross into the next round while idle banks
       remain; 11 more ticks 30 cycles apart, which leave bank 15 last in the
       round, then reads and writes of all four ports on one row of bank 15
       and two ticks, which make its refresh overdue; then ticks every 219
       cycles (``T_REFI`` 3510), first idle for 20 ticks, then for about 52
       ticks with row hits of ports 1 to 3 that keep banks 1 to 3 open, with
       six ticks on consecutive edges once only banks 1 to 3 are left in a
       round, so that the next round chooses targets while idle banks remain
     - each of the first 20 refreshes at the same delay after its tick as
       the first, the 32nd of bank 15; under load, no busy bank refreshed
       while an idle bank is still owed in the round
   * - ``+test=write_stream``
     - ``CL`` and ``CWL`` 31; 96 writes of port 0 back to back over all 32
       slots three times, read back; 64 more writes of port 0 with port 1
       reading them back behind them, and a read-back from port 2
     - read-back data, the write data read from ``wd0`` and ``wd1`` before
       each done
   * - ``+test=init``
     - three resets in random traffic with ticks, each followed by reads sent
       in the first cycle after ``init_done`` (sampled at edge i + 1) to a
       bank open before the reset, one to another row of that bank;
       ``T_RCD`` 24 programmed and a reset; then, with ticks off, a reset
       first sampled at every edge from 3 before to 2 after the activate of a
       single read, from 2 before to 2 after its read command and from 1
       before to 2 after its data return, and the same around the write
       command and the write data of a single write, each followed by reads
       of the same address and bank in the first cycle
     - ticks dropped during initialization, the first request sampled at
       edge i + 1, ``T_RCD`` 24 before the reset and 14 after it, no response
       for a request sent before a reset
   * - ``+test=order``
     - write, read, write, write, read, read, write, read back to back on one
       address per port, all in one bank and row, with every grant and with
       30% of grants; 24 requests per port with grants held for 600 cycles;
       random traffic on six addresses per port with 0%, 40% and 80% gaps and
       100%, 70% and 40% grants; late loads (below) for every ordered pair of
       ports and every pair of their window slots
     - read data against the order within a port; whole words after the late
       loads
   * - ``+test=throughput``
     - four ports without gaps, row hits on each port's own four banks (65%
       reads), random banks and rows (60% reads), and reads of aligned
       buffers from word address p x 2^12 that fall into this slice
     - the row-hit and random figures against their targets
   * - ``+test=shared_word``
     - reads and writes, half each, of several ports on words of one bank
       while other requests use other rows of that bank, without gaps and
       then with 30% gaps and 70% of grants, with ticks of ``T_REFI`` 3510
       and then of the smallest supported ``T_REFI`` (Interface manual,
       section Refresh), which makes the bank a refresh target often: four
       ports over two words two rows apart, two ports on one word, three
       ports on one word, and three ports writing one word with 85% writes;
       each followed by a read of every shared word from every port
     - every read returns the whole word of one write that it may return,
       and the array keeps whole words; the wait bound is not checked
   * - ``+test=refresh_bound``
     - every timing field at its largest value with ``CL`` 14 and ``CWL`` 4,
       with ``T_RFC`` 511 and then 300, ticks at the smallest supported
       ``T_REFI``, reads and writes of four ports, half each, over 48 words
       (twelve per port, three rows of each of banks 0 to 3) for 12,000
       cycles, then nothing new
     - every request answered within its wait bound of Slice scheduling,
       section Starvation limit and wait bound, with the programmed values,
       plus ``CL`` and 16 cycles; a setting for which that section gives no
       bound fails, and its requests are then given 60,000 cycles
   * - ``+test=cfg``
     - one timing field at a time changed and a small pattern sent with the
       ticks off
     - activate to read equals ``T_RCD``, precharge to activate ``T_RP``,
       activate to precharge ``T_RAS``, activate to activate ``T_RC``, to
       another bank ``T_RRD``, five activates span ``T_FAW``, column to
       column ``T_CCD``, read to precharge ``T_RTP``, write to precharge
       ``CWL`` + 1 + ``T_WR`` (these three, and activate to precharge with
       ``T_RAS`` 37, on every bank), refresh to activate ``T_RFC``, and the delay
       from the last burst to done moves by the change of ``CL`` and of
       ``CWL``; writes to every address but 0x02 to 0x05 change nothing

In a late load, a write L waits in its port's queue behind a full window
while a younger write Y of another port to the same word is in its window,
and L is loaded into the slot of the hit ahead of it two edges after that
hit's last burst, in the cycle of Y's first burst. ``T_RCD`` is 63,
``T_RAS`` 1, ``T_RC`` 15 and ``T_CCD`` 2, and the ticks are off. A third port
reads bank 14, row 300, to open it. Y's port sends one read of bank 15,
row 301, for each window slot below Y's, then L's port five such reads with
a read of bank 14, row 300, column 21 in L's slot among them, then L, and
Y's port sends Y (bank 14, row 300, column 20). The reads of bank 15 wait for
``T_RCD`` and stay in their windows. L is older, so it must wait for Y's
second burst, which ``T_CCD`` keeps two cycles away. The third port also
sends a read A of bank 13, timed so that its activate takes the cycle in
which Y's second burst would issue, which moves that burst out by one more
cycle. The first trial finds the edge of Y's first burst, from which A is
timed, and every later trial must show that burst at the same edge. The
array words check and a read of the word from the third port show whether
the word was torn.

The load_bypass and write_stream runs repeat the counterexamples of Protocol
models that concern one slice: an entry loaded in the cycle that activates or
closes its bank, an entry loaded in the cycle its same-address predecessor
issues its last burst, a write after write on one address, and a write whose
slot is reused as soon as its credit returns.

Figures
-------

Each figure is printed by one run, as a line ``FIGURE name value``.

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - definition
     - target
   * - ``slice_row_hit_bursts_per_cycle``
     - throughput
     - read and write commands per cycle, 4,000 cycles after 800 of warm-up
     - at least 0.9, checked by the bench
   * - ``slice_random_bursts_per_cycle``
     - throughput
     - the same on random banks and rows
     - at least 0.45, checked by the bench
   * - ``slice_aligned_bursts_per_cycle``
     - throughput
     - the same on aligned buffers, 2,000 cycles after 600 of warm-up
     -
   * - ``slice_oldest_wait_cycles``
     - throughput
     - longest wait of the oldest request for its last burst, as in the wait
       bound check
     - 146, 370 with a refresh of its bank during the wait, max(146,
       190 - a) after one a edges before it
   * - ``slice_hammer_wait_cycles``
     - hammer
     - port 0's longest wait from its sample edge to its first burst
     - 271, or 495 with a refresh of its bank
   * - ``slice_refresh_worst_delay_cycles``
     - refresh
     - longest time from a tick to the refresh it owes, counting refreshes
       in the order of the ticks
     - T + F + 3 (369)
   * - ``slice_init_cycles``
     - init
     - edges from the first high sample of ``rst_n`` to ``init_done``
     - 1121

Not checked
-----------

* The assertion that every resident stamp stays within 2^15 arrivals of the
  newest is left to the design, because reaching 2^15 arrivals takes longer
  than a run.
* ``T_REFI`` is not copied by the slice, and the tick interval is the bench's
  own choice. The refresh bound is not checked while F is T or more, which the
  largest timing set reaches.
* Requests of different ports to one address are sent only in the
  shared_word run and the late loads of the order run, and the starvation
  check leaves out the requests to the shared words, because their commands
  are matched to them only later.
* The wait bound is checked only with the reset timing set, for which Slice
  scheduling states its figures, and not in the shared_word run.
* No reset shorter than the minimum length of the Interface manual, section
  Resets, is applied, so a fault that shows only after a reset of one cycle
  (a read tag pushed for the command that the reset cleared, for example) is
  not seen.
