Verification
============

The tile testbench (``pmc_tile_tb``) drives one ``pmc_tile`` at its ports and
checks every response against a reference model written from the Interface
manual. It is built by Verilator with ``--binary --timing`` and runs once for
each entry of its plusargs list, with ``+period_ns=1.111`` added last. The
slices, their SRAM macros and their bond arrays are simulated inside the tile,
and the macro models report through the bench package ``pmc_bench_pkg``, so
the bench sees queue macro writes, reorder-buffer reads and bond array
commands without reaching into the design. Each report is matched to the
``clk`` edge at which it was made by comparing its time with the recorded edge
times, and a report that falls between edges fails the run.

Testbench
---------

``clk`` runs at the period given by ``+period_ns`` and ``reg_clk`` at 10 ns,
offset by 0.3 ns so that the two clocks seldom share an edge. The bench drives
every input half a cycle before the edge that samples it and reads every
output half a cycle after the edge that launched it. ``scan_en`` and
``scan_in`` are held at zero.

Each accelerator port has its own request driver and response driver. The
request driver takes requests from a per-port script, which a traffic
generator refills, and may drop ``accN_req_valid`` at random (the gap rate)
and drive random address, tag and data while it is low. A request is taken as
transferred at the edge where the driven ``accN_req_valid`` and the sampled
``accN_req_ready`` are both high, and is entered into the model with that
edge. The response driver raises ``accN_rsp_ready`` at random with a set
probability, and every response transferred is checked by the model before
the requests of the same edge are entered.

The tag of a request is its slice in bits 2:0 and a count of the port's
requests to that slice in bits 7:3, so that a response names the slice queue
it must come from.

The register host follows the four-phase handshake of the Interface manual. It
holds address, write flag and data until ``reg_ack`` rises, lowers
``reg_req`` and waits for ``reg_ack`` to fall. A reset of the host, which the
bench applies together with ``reg_rst_n``, drops ``reg_req`` at once.

``pass_in`` takes a new random 520-bit word at every cycle.

Timing values for the bond arrays
---------------------------------

The bond array model checks every command against the timing values held in
``pmc_bench_pkg``. The bench keeps them equal to what the timing registers
hold. When it programs the registers, it first sets the package to the
shorter of the old and new value of every spacing, writes the four registers,
and sets the new values 64 cycles after the last acknowledgement, because a
refresh may still be under way with the old values. ``CL`` and ``CWL`` take
their new values at once, since no read or write is in flight while the
registers change. Every timing set that the bench programs has a supported
``T_REFI``, at least the bound of the Refresh section of the Interface manual,
and the refresh checks use the bound D of that section for the gap and the
owed count. Eight cycles after ``rst_n`` falls, when the timing
registers have returned to their defaults, the package returns to the
defaults as well. The one exception is the array of the core reset run that
needs ``T_RP`` = 18, whose values stay in the package through the reset.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - responses
     - every response matches the oldest request of its port at one slice,
       by tag, with read data that the model allows and zero data for a write
   * - one response per request
     - no request is left without a response when the run ends, and no
       response is left over
   * - one response per port and cycle
     - every transfer is matched to exactly one request, so a response that
       is presented again after its transfer edge is caught as unexpected
   * - response hold
     - ``accN_rsp_valid``, tag and data do not change while
       ``accN_rsp_ready`` is low
   * - closed ports
     - ``accN_req_ready`` is low from the fourth edge after ``rst_n`` falls,
       through initialization, while ``PORT_EN`` is 0, and until 512 cycles
       after the ``PORT_EN`` write (counted from the later of its request and
       the end of initialization)
   * - responses in reset
     - ``accN_rsp_valid`` is low from the fourth edge after ``rst_n`` falls
       until the ports are open again
   * - pass-through
     - ``pass_out`` after every edge equals ``pass_in`` sampled at that edge
   * - register handshake
     - ``reg_ack`` rises only on a request, is low from the third
       ``reg_clk`` edge of ``reg_rst_n``, and ``reg_rdata`` is zero while
       ``reg_ack`` is low and steady while it is high
   * - register access in a core reset
     - ``reg_ack`` does not rise from the first ``clk`` edge that samples
       ``rst_n`` low until 1,120 cycles after the release, the shortest
       initialization
   * - initialization
     - after each core reset every bond array sees 16 precharges of distinct
       banks in consecutive cycles, no sooner than 512 cycles after the
       reset, then 64 cycles or more without a command, 16 refreshes of
       distinct banks in consecutive cycles, and 512 cycles without a command
   * - refresh
     - no bank goes longer than 33 ticks and 64 cycles between refreshes, and
       each bond array issues one refresh per tick (floor(``T_REFI`` / 16)
       cycles) within 4 fewer and 3 more over a run
   * - DRAM timing
     - the bond array model raises ``$error`` on any command that breaks a
       spacing rule, the bank state or the data timing of the Interface
       manual, and the SRAM models on a read and write of one address at one
       edge

Some runs add checks of their own.

.. list-table::
   :header-rows: 1

   * - check
     - run
     - rule
   * - spacings reached
     - random, registers
     - the shortest spacing that each bond array shows for a rule of the
       Bond array section equals the programmed value (see below)
   * - hammer wait
     - order
     - every request of port 0 issues its first burst within 492 cycles of
       its queue macro write
   * - credit loop
     - latency
     - each request of port 0 past its 32 credits is written into the queue
       macro of slice 0 exactly 7 edges after the reorder-buffer read that
       freed its credit

A run passes when its last line is ``BENCH PASS``. Every failed check prints a
line starting with ``BENCH FAIL``, with the cycle, and the run carries on
until 40 checks have failed, so that one run reports the faults it meets. A watchdog ends every run after a
fixed number of cycles, and a time limit of 5 ms ends it if the clock stops.

The Interface manual does not say how soon a reset takes effect at the ports,
so the bench allows the depth of the synchronizers and the registers behind
them. Outputs sampled after the fourth ``clk`` edge that sees ``rst_n`` low
must show closed ports and no response, and outputs sampled after the third
``reg_clk`` edge that sees ``reg_rst_n`` low must show ``reg_ack`` low.
Requests transferred before that are lost with the reset like the others.
Responses transferred before that are checked like any other, and only until
the first reset has reached the ports, while they may still hold the start
state, are the response outputs not read.

Spacings reached
----------------

The bond array model only sees a spacing that is too short. A slice that waits
longer than its timing registers say, for example a timer loaded with a wrong
value or a readiness bit that comes a cycle late, passes it. The bench
therefore records, for each bond array and bank, the shortest spacing that
each rule shows in the traffic, and requires that it equals the programmed
value. For two rules the programmed value is a sum. An activate follows an
activate of its bank by at least max(``T_RC``, ``T_RAS`` + ``T_RP``), and a
precharge by at least max(``T_RP``, ``T_RC`` - ``T_RAS``), which is the count
that a slice loads into the activate timer at a precharge. Write recovery is
``CWL`` + 1 + ``T_WR``.

.. list-table::
   :header-rows: 1

   * - phase
     - timing
     - rules reached by every array
     - rules reached by every bank of every array
   * - random run, 6,000 cycles
     - defaults
     - all ten rules of the table
     - ``T_RCD``, ``T_RAS``, ``T_RC``, ``T_RP``, write recovery
   * - registers run, 1,000 cycles of random traffic
     - defaults with ``T_RCD`` = ``T_RP`` = ``T_RRD`` = 1, ``T_RC`` = 31,
       ``T_FAW`` = 4
     - ``T_RCD``, ``T_RAS``, ``T_RC``, ``T_RP``, ``T_RRD``, ``T_CCD``
     -

The second phase holds the slices to spacings of one cycle, which only the
readiness correction of the load values meets. ``T_RTP``, ``T_RFC`` and the
four-activate window are left out there, because random traffic over 1,000
cycles does not make them the spacing that holds a command back. Both phases
print the shortest spacings and how many banks reached each rule.

The Interface manual states the spacings as lower bounds only. The check rests
on the rule that a timing register sets the spacing that the slices apply,
and that a command held back by one rule alone issues when that rule allows
it.

Hammer wait
-----------

Two phases of the order run keep one bank busy with row hits while port 0
needs another row of it. In the first, every port sends to bank 2 of every
slice in turn without gaps, port 0 to row 601 and the others to row 600. In
the second, ports 1 to 3 send row hits to row 600 of bank 2 of slice 0 alone,
as fast as the tile takes them, and port 0 sends to row 601 of that bank
about once in 20 cycles, for 600 cycles. Both use 70% reads. Without the
starvation limit, port 0 gets the bank only when the other ports pause. The
bench matches each request of port 0 to its first burst at the bond array of
its slice (bank, row and column) and takes its wait from the queue macro
write, 4 edges after the accept edge. The limit of 492 cycles is the bound for
the second case with a refresh of the bank (268 without one), as the Slice
scheduling manual derives it in section Starvation limit and wait bound. The
longest waits measured are 343 cycles in the first phase and 247 in the
second. The Interface manual states no wait bound.

Credit loop
-----------

Port 0 sends 96 reads to four banks of slice 0 back to back, so that from the
33rd request on every request waits for a credit. A response read from the
reorder buffer at edge t enters the arrival register at t+2 and its credit is
back at t+3. The waiting request is granted at t+4 and reaches the queue
macro at t+7, as for a request accepted at edge t+3. The bench pairs the n-th
reorder-buffer read of port 0 with the (n+32)-th queue write of port 0 at
slice 0, and prints the edges from the arrival register to the credit return,
(queue write - read) - 6, which must be exactly 1 for each of the 64 pairs.

Runs
----

Every run starts with both resets low for 60 ns, releases them together, and
waits for initialization by reading ``STATUS``, which the tile holds until
every slice has finished. Throughput is counted from responses, as two bursts
for each completed request, per slice, over a window that starts after the
traffic has settled. The figure is the lowest of the eight slices, which the
noise of a short window pulls down, so the random and uniform runs, whose
figures lie closest to their targets, measure over 6,000 cycles. The random
run takes ``+reuse=N`` (the share of recent write addresses, 15 by default)
and ``+window=N`` (the measured cycles, 6,000 by default). With ``+reuse=0
+window=160000`` its traffic is the uniformly random addresses with 40%
writes to which the specification ties the random-row target, and the window
is long enough for the lowest slice to be a fair figure.

.. list-table::
   :header-rows: 1

   * - plusargs
     - drives
     - checks beyond the common ones
   * - ``+test=workload``
     - four ports without gaps, each streaming through its own four banks of
       every slice (row hits, 65% reads), over two rows so that later passes
       read back earlier writes
     - the row-hit figure and the response rate of each port; the window
       gives the activity for power
   * - ``+test=random``
     - four ports without gaps to random addresses, 60% reads, with 15% of
       the requests to an address the port wrote recently
     - the random-row figure and the response rate of each port; spacings
       reached
   * - ``+test=latency``
     - one write and one read at a time from every port to every slice; then
       reads of all four ports at once to four different slices, eight
       cycles apart, so that every port and slice pair meets each of the
       eight priority turns of the request allocator
     - queue macro write exactly 4 edges after the accept edge and
       ``accN_rsp_valid`` exactly 3 edges after the reorder-buffer read, on
       every request; the delay of ``pass_out``; then 96 reads of port 0 to
       slice 0 for the credit loop
   * - ``+test=core_reset``
     - ``rst_n`` alone for 8 cycles: once in random traffic with the array
       that needs ``T_RP`` = 18 and ``T_RFC`` = 300, then five times around
       single requests, where port 0 reads and port 1 writes a closed bank of
       slice k one cycle after slice k-1, so that each reset falls at eight
       successive offsets and the five resets cover offsets 1 to 40 from the
       accept edge (the activates, column commands and data of both); then
       at each ``clk`` edge of a ``TIMING1`` write, and once after a
       ``TIMING1`` write acknowledged with ``reg_req`` still high
     - register defaults after the reset, no response for a request accepted
       before it, reads and writes of the same banks from the first cycle
       that the ports allow, unknown data for an address whose write was in
       flight until it is written again, a ``PORT_EN`` write held through
       initialization; no DRAM timing broken after reprogramming; the
       ``TIMING1`` writes of section Register accesses across a core reset
   * - ``+test=register_reset``
     - ``reg_rst_n`` alone for 4 ``reg_clk`` cycles at every third ``clk``
       cycle of a register read, and of a register write of ``TIMING0`` at
       every second cycle of its first 12 and every 20th after; a request
       raised while ``reg_rst_n`` is low; then a ``TIMING1`` write with
       ``rst_n`` low for 9 cycles at each ``clk`` edge for which ``reg_ack``
       rises after the fall, followed by ``reg_rst_n`` low for 6 ``reg_clk``
       cycles while the slices initialize, once more with a second ``rst_n``
       after ``reg_rst_n``
     - read data after restarting, no acknowledge in reset; the written
       register holds the old or the new value, and traffic after each write
       shows the same copy in every slice (see below); the write owed a
       replay performed after initialization, in the top and every slice
       (section Register port reset before a replay)
   * - ``+test=both_resets``
     - random timing registers and random traffic, then both resets together
       at every 18th ``clk`` cycle (every second ``reg_clk`` cycle) of a
       register read or write, and staggered, ``rst_n`` 12 cycles ahead and
       ``reg_rst_n`` 30 cycles ahead; then ``rst_n`` alone at each ``clk``
       edge of a ``TIMING1`` read; then six power-ups released in one
       instant, each over a write owed a replay
     - register defaults, ``STATUS`` read in the first ``reg_clk`` cycle after
       the resets and held through initialization, traffic afterwards; the
       reads of section Register accesses across a core reset; every
       register at its reset value after each power-up, the ports closed
       until ``PORT_EN`` is written, and the reset timings in every slice
       (section Power-up over a replay)
   * - ``+test=registers``
     - a register write raised while ``rst_n`` is low; every register read
       and written with ones and zeros; unmapped addresses; random legal
       timings with ``T_REFI`` = 512, or the smallest supported value where
       the timings need more, and ``T_CCD`` of 6 or 7, under random traffic and then row-hit reads
       on every slot of every slice; ``PORT_EN`` set, cleared and set again
       with the short spacings of section Spacings reached and random traffic
     - reset values, masks of unused bits, ``ID``, read-only ``STATUS`` and
       ``ID``, unmapped addresses read zero and change nothing, ``PORT_OPEN``
       and ready no sooner than 512 cycles after ``PORT_EN`` and within 300
       cycles of that, ports closed at the acknowledgement of a clear;
       spacings reached; then the traffic of section Largest timings
   * - ``+test=back_pressure``
     - port 0 to slice 0 with ``acc0_rsp_ready`` low while the other ports
       run random traffic; then random ready on every port; then port 0 to
       every slice with its responses held
     - port 0 stops with between 32 and 56 requests outstanding, accepts
       nothing more while held, the other ports go on, nothing is lost or
       reordered after release
   * - ``+test=order``
     - each port on its own six addresses, with and without gaps and back
       pressure; back-to-back write, read, write, write, read, read, write,
       read on one address per port; all ports on one set of twelve
       addresses; one bank of every slice with port 0 on one row and the
       other ports on the next; the hammer of one bank of slice 0; 96
       back-to-back writes of port 0 to slice 0
       with ``CL`` and ``CWL`` at 31, read back, then row-hit reads on every
       slice with more than 16 reads in flight; two words of one bank from
       every port, and late loads of an older write (section Whole words)
     - read data against the ordering rules; hammer wait
   * - ``+test=aligned``
     - four ports streaming reads from word address p x 2^12
     - the aligned-buffer figure
   * - ``+test=one_port``
     - port 0 alone to slice 0, on row hits over all 16 banks and then on
       random rows
     - both one-port figures, without a target
   * - ``+test=uniform``
     - four ports without gaps, each request to a slice drawn uniformly, row
       hits within the port's banks of that slice
     - the uniform figure must reach 0.9 bursts per cycle

Register accesses across a core reset
-------------------------------------

The core reset run writes ``TIMING1`` = 0x0407102C (``T_CCD`` 7) after
initialization and holds the request while ``rst_n`` is low for 8 or 9
cycles. One access is made for each ``clk`` edge from the first after the
``reg_clk`` edge that samples ``reg_req`` to the third after the ``reg_clk``
edge that raises ``reg_ack`` in an access without a reset (27 edges), with that
edge the first to see ``rst_n`` low. In the last two, ``reg_ack`` rises one
and two ``clk`` cycles before the cycle of the fall, so the write must be
lost. The both-resets run does the same for a
``TIMING1`` read after a write of 0x0407102C, which the reset undoes. Each
access is judged by the ``reg_clk`` edge at which ``reg_ack`` rose.

.. list-table::
   :header-rows: 1

   * - ``reg_ack`` rose
     - write
     - read
   * - before the ``clk`` cycle of the fall
     - lost, ``TIMING1`` reads 0x0401102C
     - 0x0407102C, the value before the reset
   * - in the ``clk`` cycle of the fall
     - lost or performed
     - either value
   * - at one of the first three ``reg_clk`` edges after the fall
     - performed again after initialization, then ``TIMING1`` reads
       0x0407102C and one read in every slice shows its two bursts 7 cycles
       apart
     - either value
   * - later
     - held until initialization has ended, then ``TIMING1`` reads
       0x0407102C and one read in every slice shows its two bursts 7 cycles
       apart
     - held until initialization has ended, then 0x0401102C

The tile samples ``rst_n`` and the crossing of its acknowledgement in ``clk``,
so within the ``clk`` cycle of the fall it may see them in either order. That
cycle starts at the ``clk`` edge before the one that first sees ``rst_n`` low. An
acknowledgement already crossing into ``reg_clk`` can still raise ``reg_ack``
at the first three ``reg_clk`` edges after the fall (Interface manual, section
Register port), so a ``reg_ack`` that rises at a later ``reg_clk`` edge before
initialization has ended fails (``core_reset_ack_reach`` in the bench, 3
``reg_clk`` edges).

The run ends with a ``TIMING1`` write of 0x0407102C whose ``reg_ack`` rises
before ``rst_n`` falls, with ``reg_req`` held high through the reset and 300
cycles past the end of initialization. ``reg_ack`` must stay high, and
``TIMING1`` must then read 0x0401102C, because a request still up after its
acknowledgement is not a new access.

Register port reset before a replay
-----------------------------------

A write whose ``reg_ack`` rises in the first three ``reg_clk`` edges after
``rst_n`` falls is owed a second performance, and only ``reg_rst_n`` low
while ``rst_n`` rises may clear it (Interface manual, sections Register port
and Resets). The second part of the register reset run checks that a ``reg_rst_n`` pulse after the
host has ended that handshake leaves the write in place.

With the ports closed and the reset timings, this part writes ``TIMING1`` =
0x0407102C once without a reset, to find the ``clk`` edge of ``reg_ack``
counted from the ``reg_clk`` edge that first samples ``reg_req``. It then
repeats the write with ``rst_n`` low for 9 cycles, starting with the first
edge after that one as the first to see ``rst_n`` low and moving the fall one
edge earlier each time, until ``reg_ack`` waits for the end of
initialization. The tile runs alike up to the fall, so every earlier offset
holds the write as well, and the core reset run covers those. In the RTL,
``reg_ack`` rises 27 edges after the sampling edge, offsets 7 to 27 raise it
one to 21 cycles after the fall, offset 28 raises it in the ``clk`` cycle of
the fall, and offset 6 holds the write.

After each handshake has ended, ``reg_rst_n`` is held low for 6 ``reg_clk``
cycles, with the host idle. The pulse starts, in turn, at the ``reg_clk`` edge
at which the host sees ``reg_ack`` low, 560 cycles after ``rst_n`` rises, and
1,040 cycles after it, so that the last ends about 25 cycles before the
shortest initialization. Once ``STATUS`` shows initialization ended,
``TIMING1`` must read 0x0407102C, and one read in every slice must show its
two bursts 7 cycles apart. Where ``reg_ack`` rose in the ``clk`` cycle of the
fall, ``TIMING1`` may read 0x0401102C instead, and every slice must then show
1 cycle.

It ends with the middle offset of those that raised ``reg_ack`` after
the fall (17 in the RTL). ``reg_rst_n`` is pulsed as the handshake ends, ``rst_n`` falls
again for 9 cycles 100 cycles after the pulse, and the write must still take
effect after the second initialization.

Power-up over a replay
----------------------

At power-up both resets may rise in the same instant, and that power-up must
clear a write owed its second performance (Interface manual, section Resets).
The both-resets run ends with six such power-ups. The bench cannot set the
tile's flops, so each starts from a state that the ports reach: a write whose
``reg_ack`` rises in the first three ``reg_clk`` edges after ``rst_n`` falls
for 9 cycles, which is owed until initialization ends (section Register
accesses across a core reset). The first ``clk`` edge to see ``rst_n`` low
lies a given number of edges before the one that raises ``reg_ack`` in a write
without a reset (27 edges after the sampling edge in the RTL), and moves one
edge earlier while ``reg_ack`` still rises before the fall. After the host
has ended that handshake and while the slices initialize, ``rst_n`` and
``reg_rst_n`` fall together at a falling ``clk`` edge, stay low for 40 to 48
``clk`` cycles and rise in one instant.

.. list-table::
   :header-rows: 1

   * - write owed
     - fall before ``reg_ack``
     - power-up after ``rst_n`` rises
     - low
     - release after a rising ``clk`` edge
     - host
   * - ``TIMING1`` = 0x0407102C (``T_CCD`` 7)
     - 1 edge
     - at once
     - 40 cycles
     - 0.606 ns
     - idle, with the same write on its inputs
   * - ``TIMING1`` = 0x0407102C
     - 8 edges
     - 600 cycles
     - 44 cycles
     - 1.101 ns, 10 ps before the next rising edge
     - a ``STATUS`` read waiting for initialization
   * - ``TIMING0`` = 0x042C1616 (``T_RCD`` 22, ``T_RP`` 22, ``T_RAS`` 44)
     - 11 edges
     - 900 cycles
     - 42 cycles
     - 0.010 ns
     - idle, with the same write on its inputs
   * - ``REFRESH`` = 0x07D00090 (``T_REFI`` 2,000)
     - 14 edges
     - 150 cycles
     - 46 cycles
     - 0.300 ns
     - idle, with the same write on its inputs
   * - ``TIMING1`` = 0x0407102C
     - 17 edges
     - 450 cycles
     - 47 cycles
     - 0.546 ns, 10 ps before the falling edge
     - a ``STATUS`` read waiting for initialization
   * - ``CTRL`` = 0x00000001 (``PORT_EN``)
     - 4 edges
     - 300 cycles
     - 48 cycles
     - 0.856 ns
     - a ``STATUS`` read waiting for initialization

The ``reg_clk`` phase of each release follows from the run and is printed
with it. The abandoned ``STATUS`` read must not complete. Once a new ``STATUS``
read shows initialization ended, every register of the Registers table must
read its reset value, ``STATUS`` 0x000000FF included, and the closed-ports
check holds until the host writes ``PORT_EN``. One read in every slice must
then show its two bursts 1 cycle apart, and after the ``TIMING0`` case the
traffic of section Slice copies of a register write must show, in every bond
array, an activate to column spacing below 22 and a precharge to activate
spacing below 22. The ``CTRL`` case comes last, because ports that open on
their own fail in every cycle and would end the run at 40 failures.

Largest timings
---------------

The registers run ends with every timing field at its largest value
(``T_RCD`` 63, ``T_RP`` 63, ``T_RAS`` 127, ``T_RRD`` 15, ``T_RC`` 255,
``T_FAW`` 63, ``T_CCD`` 7, ``T_RTP`` 15, ``T_WR`` 63, ``CL`` 14, ``CWL`` 4)
and ``T_REFI`` at the smallest supported value of the Interface manual, section
Refresh, which the bench computes from the timing fields in one function:
912 with ``T_RFC`` 511 and 704 with ``T_RFC`` 300. Each set is written while
the ports are closed. Four ports then send reads and writes, half each,
without gaps and with ``accN_rsp_ready`` high, over 48 words of every slice
(banks 0 to 3, rows 700 to 702, four columns) for 12,000 cycles, and nothing
after that.

A slice with requests in flight must answer one of them within B + R + 16 T +
16 cycles. B and R are the sums of the Slice scheduling manual, section
Starvation limit and wait bound, with the programmed values, for the oldest
entry without and with a refresh of its bank:

* B = 5 + max(63 + 1 + max(``CWL`` + 1 + ``T_WR``, ``T_RTP``), ``T_RAS``) + 3
  + P + ``T_FAW`` + 1 + ``T_RCD`` + 2 (``T_CCD`` + 1) + 4
* R = S + P + ``T_RFC`` + ``T_FAW`` + ``T_RCD`` + 2 (``T_CCD`` + 1) + 2

with P and S of the Interface manual, section Refresh. The round 16 T allows
one more refresh of that bank before the request became the oldest, and 16
cycles cover the way to the port. The limit is 2,266 cycles with ``T_RFC`` 511
and 1,847 with 300. After the traffic, every request must be answered within
that limit for each request still in flight. A slice that stalls ends the
phase with a core reset, so that the second set still runs.

Whole words
-----------

One phase of the order run sends all four ports without gaps, half writes,
to two words of bank 8 of slice 5, in rows 0x8C6 and 0x8C8 and column 3, at
the reset timings for 3,600 cycles and until the bank has been refreshed.
Every port then reads both words. Write data is random, so a read that returns
burst 0 of one write and burst 1 of another matches no write in the model, and
the reads at the end show whether the DRAM kept the whole word of one write.
The phase requires at least 20 activates of the bank while two or more ports
have requests to one word in flight, one of them a write, and a refresh of the
bank. It also prints how often a burst 0 of a word issued before the burst 1
of the command before it.

The phase is followed by late loads in slice 5, with ``T_RCD`` 63, ``T_RAS``
1 and ``T_RC`` 15. A third port reads bank 14, row 300, to open it. The
younger port then sends five reads of bank 15, row 301, which fill its window
slots 0 to 4, and the older port a read of bank 14, row 300, column 21, five
more reads of bank 15, row 301, and a write L of bank 14, row 300, column 20,
which waits in its queue. Once all are accepted, the younger port sends a
write Y of the same word, which goes into its last window slot. The reads of
bank 15 wait for ``T_RCD`` after its activate and stay in their windows. L is
loaded two edges after the read of column 21 has issued its last burst, and
one trial measures that edge. Seven more trials move the accept of Y over
seven edges around the one that loads Y a cycle before L, so that Y issues
its first burst in the cycle that loads L. L is older, so the scheduler must
still hold it until Y's second burst, and a read of the word from the third
port shows whether it did. Each port is the younger one once, with the next
port as the older one.

Slice copies of a register write
--------------------------------

Each slice keeps its own copy of the timing registers, and the top's copy is
the only one that can be read. The register reset run therefore writes
``TIMING0`` with two values in turn and reads back which one the top holds.

.. list-table::
   :header-rows: 1

   * - value
     - ``T_RCD``
     - ``T_RP``
     - ``T_RAS``
     - ``T_RRD``
   * - first (the defaults)
     - 14
     - 14
     - 30
     - 4
   * - second
     - 20
     - 10
     - 40
     - 4

The bond arrays are then given the top's value and random traffic runs on
every slice. A slice that kept the other value breaks a spacing: with the
second value in the top, its activate to column spacing is short of 20, and
with the first, its precharge to activate spacing is short of 14. The bond
model sees only spacings that are too short, so the bench also requires that
every bond array shows an activate to column spacing below 20 when the top
holds the first value, and a precharge to activate spacing below 14 when it
holds the second. ``T_RAS`` rises with ``T_RP`` so that ``T_RC`` - ``T_RAS``
stays below ``T_RP``, because a slice may wait that long after a precharge
before the next activate of the bank, and ``T_RP`` would then not show.

Figures
-------

Each figure is printed by one run, as a line ``FIGURE name value``. The
locked targets are those of the tile's sign-off limits.

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - definition
     - target
   * - ``row_hit_bursts_per_cycle``
     - workload
     - lowest slice, 3,000 cycles after 600 of warm-up
     - at least 0.9
   * - ``row_hit_portN_responses_per_cycle``
     - workload
     - responses of port N per cycle over the same window
     -
   * - ``steady_start_ns``, ``steady_end_ns``
     - workload
     - the measurement window, for the power analysis
     -
   * - ``random_bursts_per_cycle``
     - random
     - lowest slice, 6,000 cycles after 600 of warm-up
     - at least 0.45
   * - ``random_portN_responses_per_cycle``
     - random
     - responses of port N per cycle over the same window
     -
   * - ``request_latency_cycles``
     - latency
     - worst edge of the queue macro write after the accept edge
     - at most 6
   * - ``response_latency_cycles``
     - latency
     - worst edge of ``accN_rsp_valid`` after the reorder-buffer read
     - at most 6
   * - ``credit_return_cycles``
     - latency
     - worst edge of the credit return after the arrival register, from the
       credit loop
     - exactly 1
   * - ``pass_latency_cycles``
     - latency
     - the one delay at which ``pass_out`` matched ``pass_in`` in every cycle
       (0 if none did)
     - exactly 1
   * - ``aligned_bursts_per_cycle``
     - aligned
     - lowest slice, 1,500 cycles after 500 of warm-up
     -
   * - ``one_port_row_hit_bursts_per_cycle``, ``one_port_random_bursts_per_cycle``
     - one_port
     - slice 0, 1,200 cycles after 400 of warm-up each
     -
   * - ``uniform_row_hit_bursts_per_cycle``
     - uniform
     - lowest slice, 6,000 cycles after 600 of warm-up
     - at least 0.9, checked by the bench
   * - ``cycles``
     - every run
     - ``clk`` cycles simulated
     -

Reference model
---------------

The model (package ``pmc_ref_model``, class ``tile_model``) keeps, for each
port and slice, the requests in flight in the order of their accept edges,
and for each address the writes that a later read may still see. A response
must match the oldest request of its port at some slice by tag. A write's
response must carry zero data. A read's data must be one of the values that
the Ordering section of the Interface manual allows, found as follows.

A write W precedes a read R, and R must see W or a later value, when W is
from R's port and was accepted before R, or when W's response was transferred
at an edge before R was accepted. A write W precedes another write V by the
same two rules. R may return the data of any write to its address, except
a write of R's own port accepted after R and a write that precedes another
write which itself precedes R. The content before the first write counts as a write that precedes
every other. A write accepted at the edge of R's response cannot be seen,
because the model checks responses before it takes the requests of the same
edge.

A never-written address holds {~K1, K1, ~K0, K0}, where Kb is {10'b0, b,
bank, row, column} for burst b, as the bond array keeps it. A write is
dropped from the history once it precedes a completed write that also
precedes every read of that address still in flight.

The model applies a core reset at the edge where the ports must be closed.
Every request in flight is dropped. An address with a write in flight holds
unknown data, which any read may return, until a write that precedes the
read replaces it. Completed writes keep their data.

Latency check
-------------

``scripts/check_latency.py`` builds the tile testbench with Verilator
(``--binary --timing``, the simulator of the sign-off bench check) under
``build/bench/latency``, runs ``+test=latency`` and reads its ``FIGURE``
lines. It fails unless the run ends with ``BENCH PASS`` and prints exactly
these values, which are those of the Latency section and the Slice link
section of the Interface manual.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``request_latency_cycles``
     - 4
   * - ``response_latency_cycles``
     - 3
   * - ``pass_latency_cycles``
     - 1
   * - ``credit_return_cycles``
     - 1

A missing line fails as well. With ``--log FILE`` it checks an existing log
of the latency run instead of running the bench, and further arguments are
passed to the run as plusargs.

Mutants
-------

A mutant that changes what the ports, the register port or the bond array
commands show is answered with a check or with directed traffic. Mutants that
only make a slice slower are caught by the spacings reached, the hammer wait
and the credit loop. The following kinds survive and are left, because their
change is one that the Interface manual leaves free, that no legal host can
provoke, or that no supported timing value brings out:

* the order in which the refresh targets are offered in turn, while every bank
  is still refreshed once a round within the same bounds;
* a register write performed again before its acknowledgement reaches
  ``reg_clk``, or while the request level stays up after it, which writes the
  same value again, while ``reg_rdata`` is taken once as the acknowledge
  rises (a write performed again after a core reset is caught, see section
  Register accesses across a core reset);
* an open bank kept from its idle precharge by a window entry that waits for
  another row, which then precharges the bank itself, so only the timing of
  that precharge moves;
* a younger entry held back by a starving entry of another bank, or a
  starvation count that starts a few cycles ahead, which only move column
  commands within the wait bound;
* a starvation count that also runs while its entry hits, since a hit
  becomes a miss only through a closed bank, which clears the count;
* a younger miss held back from its precharge by an older miss of its bank,
  since the older miss is then ready for the same precharge and is picked
  first;
* a precharge readiness one cycle late after an activate with ``T_RAS`` of 1,
  where no precharge can follow the activate that soon because the entry that
  opened the bank still needs its bursts;
* clock gates held open, which cost power only.

Not checked
-----------

* Which entry takes the column commands of a bank held for refresh is not
  checked, since the refresh ticks do not leave the tile and the bench cannot
  tell when a refresh is overdue. The slice testbench checks it.
* The same-word flags between window slots of two ports are tried slot pair
  by slot pair only in the slice testbench. The late loads here cover the
  last window slot of each port.

* The general bound on a request's wait in the slice, which the Interface
  manual does not state, is covered only by the watchdogs, the drain limit
  of 4,000 cycles at the end of every run and the answer limit of section
  Largest timings. Only the hammer case has a limit for each request.
* Only slice 0 is hammered hard enough that port 0 depends on the starvation
  limit. In the hammer on every slice the other ports leave gaps in which the
  bank changes rows anyway, so a starvation limit that never fires in another
  slice passes.
* ``T_RTP``, ``T_RFC`` and the four-activate window are held to their
  programmed values per bond array only, and only with the reset values, since
  random traffic reaches them in too few banks.
* The refresh tick phase of each slice (floor(k x T / 8)) is not observed,
  since ticks do not leave the tile. Only the refresh rate and the gap per
  bank are checked.
* Whether ``PORT_EN`` written again as 1 while it is already 1 restarts the
  512-cycle delay is not exercised.
* The power-ups of the RTL bench start from states that the ports reach, not
  from random flop values, since the bench cannot set the tile's flops. Only
  the gate-level simulations of the sign-off start a run from random values,
  with both resets released in one instant at the start of every run.
