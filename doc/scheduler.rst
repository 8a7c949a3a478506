Slice scheduling
================

Each slice issues at most one command a cycle to its bond array. The command is
chosen from the head windows of the four request queues, the refresh controller
and the banks whose open row is no longer wanted. A window holds the oldest
``WINDOW_DEPTH`` requests of its port that have not yet issued their last
burst, so the choice covers 4 x ``WINDOW_DEPTH`` requests. ``WINDOW_DEPTH`` is
6.

Choosing a command, issuing it and updating the bank timers all happen in the
cycle of the decision. The readiness of every window entry is held in a
register. In the cycle of each decision, that register is loaded with the
entry's readiness for the next cycle, and the command that issues in the
decision cycle is already counted in it. Column commands can therefore issue on
consecutive cycles. The command leaves the scheduler on ``issue_*`` and is
registered by the bond interface. The array takes it two edges after the end of
the decision cycle, so every spacing below holds equally between decisions and
at the array.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - contents
   * - ``pmc_req_queue`` (one per port)
     - the 32-deep queue macro, its read pointer and fill count, the window
       entries (bank, row, column, write flag, sequence number and stamp,
       behind one clock gate each) and their valid bits
   * - ``pmc_scoreboard``
     - the timers and open rows of the 16 banks and the timers shared by all
       banks
   * - ``pmc_scheduler``
     - the readiness state of each window entry, the age matrix, the window
       loads, the choice of the command and the corrections
   * - ``pmc_refresh_ctl``
     - the initialization sequence, the refreshes owed and the choice of the
       bank to refresh

Window loads
------------

A request is written into its queue macro at the edge after ``push_valid``. The
queues load their windows from the macros in request order, and one entry is
loaded per slice per cycle. A port asks for a load when its macro holds a
request and its window has a free slot, or two free slots while a load of its
own is already in flight. The requesting ports take turns. The macro is read at
the end of the cycle in which a load is granted, and the entry is written into
the lowest free slot of the window at the end of the following cycle. A
request pushed in cycle k can therefore be chosen in cycle k + 3 at the
earliest. The fill count rises at the edge that writes the macro, so a read
never addresses the word written at the same edge.

When an entry is loaded, the age matrix receives one bit for each pair that
the entry forms with the other window entries. Entries of the same port are
ordered by load, because the queue is read in order. Across ports, the 16-bit
arrival stamps decide. Entry a is older than entry b when the stamp of b minus
the stamp of a, taken modulo 2^16, lies between 1 and 2^15 - 1. An assertion
checks in every cycle that each resident stamp is fewer than 2^15 arrivals
older than ``newest_stamp``. It starts with the first reset, since before it
the window holds only an unknown start state. The register that records that
reset serves only the assertion and stands outside synthesis, which reads the
check as it stood without it, so that the slice's mapped netlist does not
depend on checking code.

Readiness
---------

Every entry holds the registers below, besides its fields in the queue.

.. list-table::
   :header-rows: 1

   * - register
     - meaning
   * - ``ready``
     - the entry's next command may issue in this cycle
   * - ``open``
     - the entry's bank is open
   * - ``hit``
     - the entry's bank is open with the entry's row
   * - ``burst``
     - burst 0 has issued and burst 1 is next
   * - ``waits``
     - one bit for each window slot of the same port that holds an older entry
       with the same bank, row and column
   * - ``count``
     - cycles spent as a miss (open, not a hit), 0 to 63

The next command of an entry follows from its state. A hit needs a read or a
write of its next burst, a miss needs a precharge, and an entry whose bank is
closed needs an activate. The entry is ready when no ``waits`` bit is set and
its command meets every rule below.

.. list-table::
   :header-rows: 1

   * - state
     - ready when
   * - hit
     - the bank's column timer is zero, ``T_CCD`` has passed since the last
       column command of the slice, and no overdue refresh holds the bank
       against the entry (section Refresh); for burst 0 also no older window
       entry of the bank is starving and no entry of another port owes the
       burst 1 of the same word (section Ordering and the write done rule)
   * - miss
     - the bank's three precharge timers are zero, and no older window entry of
       the bank is a hit or is waiting for an activate
   * - closed
     - the bank's activate timer is zero, ``T_RRD`` has passed since the last
       activate of the slice, fewer than four activates lie in the last
       ``T_FAW`` cycles, and no overdue refresh holds the bank

A bank is opened and closed only by the command that the entries or the
refresh controller issue, so the ``open`` and ``hit`` bits always agree with
the scoreboard.

The register loaded at the end of a cycle holds the readiness for the next
cycle. It is formed from the timers' values at the end of the cycle and
corrected for the command issued in the cycle:

* an activate of the entry's bank sets ``open``, sets ``hit`` when the rows
  match, and starts the column and ``T_RAS`` timers;
* a precharge or a refresh of the entry's bank clears ``open`` and ``hit`` and
  starts the activate timer;
* a read or a write of the entry's bank starts its read or write precharge
  timer;
* any column command starts the ``T_CCD`` spacing and any activate the
  ``T_RRD`` spacing and a slot of the four-activate window;
* the last burst of an entry clears its valid bit and the ``waits`` bits that
  other entries of its port hold for it;
* the first burst of an entry sets its ``burst`` bit.

The correction reads the load value of each started timer directly, so a
command that allows the next one a cycle later (``T_RCD`` of 1, for example) is
followed at once. It is exact but for one case: with ``T_RTP`` of 1, a miss
becomes ready one cycle later than the rules allow after a read of its bank.

Load bypass
~~~~~~~~~~~

An entry loaded in the cycle of a decision takes its state from the scoreboard
(the bank's open bit, open row and timers) and passes it through the same
correction. It is therefore correct after an activate, a precharge or a refresh
of its bank in the load cycle. Its ``waits`` bits leave out an older entry of
the same address that issues its last burst in the load cycle. Its ``count``
starts at 0 and its ``burst`` bit is clear.

Choice of the command
---------------------

The candidates are taken in this order, and the first that has a ready command
issues it.

.. list-table::
   :header-rows: 1

   * - order
     - candidate
     - within the group
   * - 1
     - the initialization sequence
     - one command a cycle, issued without any readiness check
   * - 2
     - the refresh controller
     - its chosen bank only
   * - 3
     - window entries that need an activate
     - oldest first
   * - 4
     - window entries that need a column command or a precharge
     - oldest first
   * - 5
     - open banks with no window entry, once their precharge timers allow
     - lowest bank number first

Activates come before the other entry commands because an activate delayed by
a cycle loses a slot of the four-activate window for good, while a column
command or a precharge only moves by a cycle. On random rows the slice is
limited by both the activate rate and the command bus, and oldest first alone
leaves about 0.015 bursts a cycle unused (see Measured throughput).

A precharge of a bank that no window entry uses is the close-page part of the
policy. It lets the next request to that bank activate without waiting for a
precharge first. The bank use that it reads is registered and includes the
entry loaded in the same cycle. An entry that has issued its last burst still
counts as a user for one more cycle. An entry loaded in the cycle of such a
precharge sees the bank closed through the load bypass.

A miss never precharges a row that an older window entry still needs. Without
this rule, with ``T_CCD`` above 1, a younger miss precharges the bank in the
cycle between the two bursts of an older hit, and each activate then carries
one column command instead of two.

Each entry leaves its window in the cycle in which its burst 1 issues.

Starvation limit and wait bound
-------------------------------

An entry that stays a miss for 63 cycles is starving. Its count stops at 63
and returns to 0 while its bank is closed. From the cycle after the count
reaches 63, no window entry that is younger than a starving entry of the same
bank is ready for its burst 0. The younger hits then drain, the starving
entry precharges the bank, and as the oldest entry of the bank it activates
first. The count restarts at every closure, so two rows that compete for one
bank each keep the bank for at least 63 cycles of column commands. A shorter
limit makes the bank change rows more often. With 15 cycles, the hammer case
below falls from 0.67 to 0.13 bursts a cycle.

The bound follows from the oldest window entry of the slice. No command of
another entry is ranked above it except the refresh controller's commands, an
activate that is ready in the same cycle (at most one in ``T_RRD`` cycles) and
an idle precharge that it does not need. With the default timings, and while
no entry of another port has issued a burst 0 of its word, the oldest entry
issues its last burst at most B cycles after it becomes the oldest:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - load, when the entry has just arrived
     - 5
   * - miss: the limit, one registered cycle, write recovery (``CWL`` + 1 +
       ``T_WR``) after the last younger column command, and two commands
       ranked above it
     - 63 + 1 + 19 + 3 = 86
   * - closed: ``T_RP``, a four-activate window and one command ranked above
       it
     - 14 + 16 + 1 = 31
   * - hit: ``T_RCD`` and both bursts
     - 14 + 4 = 18
   * - commands of the refresh controller for other banks
     - 4
   * - B without a refresh of its bank
     - 144
   * - a refresh of its bank: precharge wait (``T_RAS``), ``T_RP``,
       ``T_RFC``, a four-activate window, ``T_RCD``, both bursts and two
       commands ranked above them
     - 30 + 14 + 144 + 16 + 14 + 4 + 2 = 224

The refresh row holds for a refresh of the bank that issues while the entry is
the oldest. A refresh that issued a cycles before the entry became the oldest
has already passed its precharge wait and ``T_RP``. It leaves the bank closed
with at most ``T_RFC`` - a cycles left on its activate timer, and the entry
needs no precharge. The last burst then follows within the load, the rest of
the timer, a four-activate window and one command ranked above it, the hit and
the refresh commands for other banks, 5 + (144 - a) + 17 + 18 + 4 = 188 - a
cycles. Should a younger entry open the bank with another row first, the entry
was not yet loaded when the timer ran out, and B applies. The bound after such
a refresh is therefore the larger of 144 and 188 - a, which exceeds B only for
a refresh fewer than 44 cycles before the entry became the oldest.

Each bank is refreshed once in a round of 16 refreshes (3,504 cycles), and its
second refresh can fall while the same entry waits only at a round boundary.
A request finds at most 127 other requests outstanding at its arrival (32
slots per port), and each of them must leave before it as the oldest at most
once. Without a same-word wait (below), the request therefore issues its last
burst within
D = (128 x (144 + 224) + 224) / (1 - 224 / 3,504), about 50,600 cycles, of its
arrival. A request takes two column commands, so at most 128 + D / 2, about
25,400, requests arrive meanwhile. This is below 2^15, which keeps the age
matrix correct. The figures hold for the default timings. For other timings,
the same sums apply with the programmed values. The round then is 16 x T, and
with the default timings the arrivals stay below 2^15 only for a round of at
least 815 cycles (``T_REFI`` of 816 or more). Between the smallest supported
``T_REFI`` (288) and 816, and at any ``T_REFI`` with a same-word wait, this sum
does not bound the arrivals, and only the stamp assertion checks the age
matrix.

A narrower case is a request to a bank whose open row older requests keep
busy, as in the hammer test (three ports hitting one row, a fourth port
needing another row of that bank). The request waits for the older requests of
the bank (at most 96 from three ports, two bursts each), then for the
precharge, the activate and ``T_RCD``. Its first burst issues within
192 + 19 + 3 + 14 + 17 + 14 + 5 + 4 = 268 cycles of its push without a
refresh of the bank, and within 492 cycles with one.

Same-word wait
~~~~~~~~~~~~~~

An entry of another port can issue the burst 0 of the oldest entry's word
before the oldest entry is loaded or becomes the oldest. The burst 0 of the
oldest entry then waits for that entry's burst 1 (section Ordering and the
write done rule). This happens at most once, because every other entry of the
word is younger and ranks below the oldest entry once the burst 1 has issued.
An oldest entry that owes its own burst 1 is not delayed by the rule, and the
rule never delays an activate or a precharge.

The owed burst 1 has no ``waits`` bit left, since these bits are only cleared
after the load, and neither a starving miss nor the rule holds a burst 1 back.
What it waits for depends on its bank:

* Open with the word's row and not a refresh target: the column timers, which
  the hit row already counts for the oldest entry.
* A refresh target: the burst 1 is held, because only the oldest entry passes
  the hold, and the oldest entry cannot use its pass for a burst 0 that the
  rule blocks. The controller precharges and refreshes the bank without regard
  to the window, as in the refresh row, and the oldest entry then activates
  the row.
* Closed, or open with another row after a refresh or a starving miss closed
  it between the two bursts: the oldest entry needs the same activate or
  precharge and, being the oldest, issues it first, as in the closed and miss
  rows.

None of these waits depends on the oldest entry, so no case is circular. The
burst 1 is ranked as its own entry, however, below every activate, every
refresh command and every ready column command or precharge of an older entry.
Each cycle in which it is ready and does not issue carries one of these
commands. The older entries belong to at most 100 requests between the two in
age (31 behind the oldest entry in its port, 5 ahead of the other entry in its
window and 32 in each other port). No request joins them during the wait, and
each of them issues two column commands. Activates come at most once in 4
cycles (``T_RRD`` and ``T_FAW``), and every precharge of an entry closes a row
that an activate opened during the wait or one of the 15 other banks open at
its start. Activates and precharges can therefore take every second cycle, and
with the default timings the bound is twice the sum of the other steps:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - B
     - 144
   * - the owed burst 1 and one command ranked above it
     - 2
   * - column commands of the requests between the two in age
     - 200
   * - activates and precharges beyond every second cycle
     - 4 + 19 = 23
   * - commands of the refresh controller over the longer wait
     - 10
   * - B with a same-word wait
     - 2 x 379 = 758
   * - the same with a refresh of its bank, from 368 and 14 commands of the
       refresh controller
     - 2 x 607 = 1,214

After a refresh of the bank a cycles before the entry became the oldest, the
same sum gives 2 x (423 - a), which again exceeds 758 only for a refresh fewer
than 44 cycles before.

With 758 and 1,214 - 758 = 456 in place of 144 and 224, D is about 179,200
cycles, with up to about 89,700 arrivals. The sum counts the commands of the
requests between the two entries again when each of them becomes the oldest,
so it is far from tight, but 128 x 1,214 / 2 alone exceeds 2^15, and no
``T_REFI`` brings it below.

Refresh
-------

A tick of ``pmc_slice_in`` adds one owed refresh once ``init_done`` is high.
Ticks before ``init_done`` are dropped. Each issued refresh takes one off the
count and marks its bank in the current round. When all 16 banks are marked,
a new round begins. Every bank that the controller refreshes is taken from the
banks not yet marked in the round. A new round passes over the bank refreshed
last until it is the only one left, so that a refresh seldom waits for the
``T_RFC`` of the refresh before it.

A refresh is overdue once a later one is owed, so with n refreshes owed, n - 1
are overdue. The controller keeps one target bank for each overdue refresh and
drains the targets in parallel, because per-bank refreshes of different banks
may overlap.

* While no refresh is overdue, the owed one is issued only to an idle bank,
  meaning a closed bank with its activate timer at zero and no window entry.
  Among idle banks, the lowest bank number goes first. Otherwise the refresh
  waits.
* While fewer targets than overdue refreshes are kept, one more bank of the
  round is made a target each cycle: the lowest idle bank that is not yet a
  target, or else the lowest such bank of the round. A target is kept until its
  refresh issues.
* From the cycle after a bank becomes a target, no window entry of that bank is
  ready for a column command or an activate. The controller precharges the
  bank once its precharge timers allow, and refreshes it once it is closed
  with its activate timer at zero.
* The oldest window entry of the slice is still ready for column commands in
  a target bank until an entry has issued its last burst there since the
  bank's refresh was offered. Without this, a bank chosen just after an
  activate for a waiting entry is precharged for the refresh once ``T_RAS``
  allows, with no column command in between, and with long timings near the
  smallest ``T_REFI`` this can repeat in every round. A burst issued in the
  cycle of the first offer was chosen before the hold and does not count.
* The controller offers one command a cycle, ranked above every window entry.
  A new target is offered in the cycle after it is chosen. Otherwise the
  targets are offered in turn, in rising bank order from the one offered last,
  and a target that is not ready loses its turn. While any target is kept, no
  other bank is offered.

The offer is registered and checked against the bank state again in the cycle
that it is offered. A target refreshed in that way counts for whichever
overdue refresh is oldest, so the refreshes need not issue in the order in
which their banks were chosen.

Bounds
~~~~~~

The bounds below use the tick interval T = floor(``T_REFI`` / 16),
P = max(``T_RP``, ``T_RC`` - ``T_RAS``), the spacing that the activate timer
takes after a precharge,

S = max(``T_RAS``, ``T_RCD`` + ``T_CCD`` + 2 + max(``T_RTP``, ``CWL`` + 1 + ``T_WR``)),

the time from an activate to the precharge after the two bursts of one request
with two commands ranked above them, and

F = max(``T_RFC``, S + P) + 3.

S is 36 and F is 147 with the default timings.

A single target issues its refresh within F cycles of being chosen. A closed
target waits for its activate timer, at most ``T_RFC``. An open target waits
for its precharge timers, which the oldest entry can extend by the two bursts
of a request that it has just activated, and then for P. The remaining 3
cycles are the registered choice, offer and readiness. With
several targets, each of its two commands can also wait for up to 15 other
targets, and up to 15 other banks of the round can be offered as new targets
in between. Every target therefore issues its refresh within G = F + 45 cycles
of being chosen.

While F is less than T, at most two refreshes are owed and at most one bank is
a target, so every refresh issues within D = T + F cycles of its tick (366 with
the defaults, where T is 219).

For shorter tick intervals the round is what limits the controller. The
targets of the next round can only be chosen once every bank of the current
round is marked, up to 16 of them at one a cycle. The tick that follows the
last tick of a round makes every unmarked bank of the round a target, so the
round ends within G + 16 cycles of that tick, provided that the previous round
had ended by then. That holds in every round when

16 x T is at least G + 16 = F + 61,

and then every refresh issues within D = max(T, G + 16) + G + 16 cycles of its
tick. Each bank is refreshed once in every round of 16 ticks, two refreshes of
one bank lie at most 31 x T + D cycles apart, and at most D / T + 2 refreshes
are owed.

.. list-table::
   :header-rows: 1

   * - quantity
     - F less than T
     - 16 x T at least F + 61
   * - refresh after its tick (D)
     - T + F
     - max(T, F + 61) + F + 61
   * - targets at one time
     - 1
     - up to 16
   * - refreshes owed
     - at most 2
     - at most D / T + 2

Keeping up with the ticks is not enough for the requests. Between two of its
refreshes a bank must also serve one request: ``T_RFC`` after the refresh, an
activate that can wait for ``T_RRD`` or the four-activate window, S up to the
precharge and P before the next refresh. The choice of a target moves by up to
G + 16 - F = 61 cycles against the ticks, and the choice, the offer and the
readiness are registered (3 cycles). The smallest supported ``T_REFI`` of the
Interface manual, section Refresh, is therefore

16 x ceil((``T_RFC`` + max(``T_RRD``, ``T_FAW``) + S + P + 64) / 16),

which also makes 16 x T at least F + 61. It is 288 with the default timings.
At that ``T_REFI`` (T = 18), D is 416 cycles and at most 25 refreshes are
owed. With ``T_RCD`` 63, ``T_RP`` 63, ``T_RAS`` 127, ``T_RRD`` 15, ``T_RC``
255, ``T_FAW`` 63, ``T_CCD`` 7, ``T_RTP`` 15, ``T_WR`` 63, ``CL`` 14 and
``CWL`` 4, S is 140 and P is 128. The bound is then 912 with ``T_RFC`` 511
(F is 514, D is 1,150 cycles at T = 57) and 704 with ``T_RFC`` 300 (F is 303,
D is 728 cycles at T = 44). The largest bound over all supported timings is
1,072, for example with ``T_RAS`` 1, ``CL`` and ``CWL`` 31, ``T_RFC`` 511 and
the other fields at their largest.

Programmed timings with 16 x T below F + 61 leave refresh behind. The owed
count then saturates at 63 and the refresh rate falls below one a tick. Between
F + 61 and the bound, refresh keeps up, but a bank need not have the time for a
request between two of its refreshes, so its requests can wait without end.

Initialization
--------------

The refresh controller runs the sequence of the Interface manual, section
Resets. Cycles count from the first cycle after the slice's internal reset
(the flop behind ``rst_n``) falls.

.. list-table::
   :header-rows: 1

   * - cycles
     - commands
   * - 0 to 511
     - none
   * - 512 to 527
     - precharge of banks 0 to 15, one a cycle
   * - 528 to 591
     - none
   * - 592 to 607
     - refresh of banks 0 to 15, one a cycle
   * - 608 to 1119
     - none, then ``init_active`` falls at the end of cycle 1119
   * - 1120
     - ``init_done`` high at the slice output from the next edge

``init_active`` tells the bond interface to drop returning read data. The
windows are empty throughout, because the top sends no request before every
slice has raised ``init_done``. The scoreboard leaves reset with every bank
closed and every timer at zero. The initialization precharges and refreshes
then start the timers as any other command would.

Timers
------

A timer is loaded with its spacing minus one when its command issues, counts
down to zero and gates the next command at zero. The spacing is taken from the
timing registers at that moment, so a later register write leaves a running
timer alone.

.. list-table::
   :header-rows: 1

   * - timer
     - per
     - started by
     - spacing
   * - activate
     - bank
     - precharge, refresh
     - max(``T_RP``, ``T_RC`` - ``T_RAS``), ``T_RFC``
   * - column
     - bank
     - activate
     - ``T_RCD``
   * - activate to precharge
     - bank
     - activate
     - ``T_RAS``
   * - read to precharge
     - bank
     - read
     - ``T_RTP``
   * - write to precharge
     - bank
     - write
     - ``CWL`` + 1 + ``T_WR``
   * - activate to activate
     - slice
     - activate
     - ``T_RRD``
   * - four-activate window
     - slice, four timers in turn
     - activate
     - ``T_FAW``
   * - column to column
     - slice
     - read, write
     - ``T_CCD``

Activate to activate of one bank has no timer of its own. A precharge comes at
least ``T_RAS`` after the activate, and the next activate at least
``T_RC`` - ``T_RAS`` after the precharge. The slice applies ``T_RRD`` between
any two activates, of the same bank too. Both rules give no command earlier
than the Interface manual, section Bond array, allows. When ``T_RC`` -
``T_RAS`` exceeds ``T_RP``, an activate after a late precharge comes later than
needed. The default timings make both spacings 14.

Ordering and the write done rule
--------------------------------

Requests of one port to the same bank, row and column issue in arrival order.
The younger entry waits until the older one has issued its burst 1, and its own
burst 0 follows in a later cycle. The bond array returns, to a read taken after
a write of the same burst, the data of that write, so read after write, write
after read and write after write of one port all take effect in order. Requests
of different ports to one address are not ordered by the scheduler.

Every request still reads or writes its word whole. Each pair of window entries
of different ports holds a same-word bit, which is set when the later of the
two is loaded and their bank, row and column match. The burst 0 of an entry is
not ready while another entry of its word has issued its burst 0 but not its
burst 1. The readiness register counts a burst 0 that issues in the decision
cycle, and the load bypass applies the same rule to the entry that it loads, so
no cycle is left in which a second entry can start on the word.

The rule follows the two entries and not the bank. An entry leaves the window
only with its burst 1, so the word stays reserved however the bank is closed
between the two bursts, by an overdue refresh, by a starving miss or by a miss
of another row, and whatever rows are opened before the bank returns to the
word. Entries of one port are kept apart by their ``waits`` bits, and a request
that is not yet in a window issues nothing. The column commands of a word
therefore come in pairs, burst 0 then burst 1 of one entry, so a read returns
the whole word of one write, or the word before it, and of two writes the array
keeps the whole word of one.

The entry that owes its burst 1 is a hit whenever an entry waiting for it is,
because both use one row. Its burst 1 waits only for the column timers and for
an overdue refresh, and the refresh controller closes the bank without regard
to the window. A starving miss holds back only the burst 0 of younger hits for
this reason. If it also held back a burst 1 owed by a younger entry, an older
hit waiting for that burst would keep the bank from the miss, and the three
entries would wait for each other until a refresh closed the bank.

An entry leaves the window when its burst 1 issues, but its slot (port and
sequence number) stays taken until its response leaves the slice. A write is
announced on ``done`` only after its burst 1 data has been read from ``wd1``,
so a later request in the same slot never overwrites write data that the array
has not yet taken. A read is announced once both bursts are in the reorder
buffer. The scheduler takes no part in either rule. It only keeps the window
and the queue in slot order, so that the sequence numbers of a port issue and
retire in turn.

Measured throughput
-------------------

Throughput is the number of column commands at the bond array per cycle,
counted over a window after the queues have filled, with the default timings
and all credits in use. The slice testbench measures 4,000 cycles after 800 of
warm-up. The design bench, a directed and random slice bench kept outside the
repository with the same bond array model checking every timing, grants every
announced response at once, measures 27,000 cycles after 3,000 and gives the
range over two seeds.

.. list-table::
   :header-rows: 1

   * - traffic
     - slice testbench
     - design bench
   * - four ports, row hits
     - 0.988
     - 0.948 to 0.956
   * - four ports, buffers aligned on 64 KB boundaries
     - 0.920
     - 0.948
   * - four ports, random rows, reads
     -
     - 0.478 to 0.485
   * - four ports, random rows, 40% writes
     - 0.468
     - 0.466 to 0.467
   * - four ports, one row hammered by three ports
     -
     - 0.666
   * - one port alone, row hits
     -
     - 0.848 to 0.860
   * - one port alone, aligned buffer
     -
     - 0.831
   * - one port alone, random rows
     -
     - 0.303 to 0.306

The row-hit traffic of the design bench streams each port through consecutive
word addresses of the slice from a random base, so that the ports sometimes
meet in one bank. The testbench's row hits keep each port in banks of its own.

The window depth is set by the random rows with writes. With 40% writes the
random-row figure is 0.419 at a depth of 4 (slice testbench), 0.449 to 0.455
at 5 and 0.466 to 0.470 at 6 (design bench). With oldest first across all
commands, it is 0.435 at 5 and 0.449 to 0.450 at 6.

Verification figures
--------------------

Cycles count decisions. A request sampled by the link input register at edge s
is pushed in the cycle that follows, and a command decided in cycle d reaches
the array at edge d + 2. A figure from the push to a decision therefore reads
3 more at the array, counted from the sampling edge, and a refresh owed from a
tick sampled at edge s is decided from the cycle after edge s + 1.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - window depth
     - 6 entries per port, 24 in the slice
   * - loads
     - one per slice per cycle, ports in turn, first choice three cycles after
       the push
   * - starvation limit
     - 63 cycles as a miss, younger column commands of the bank blocked from
       the next cycle
   * - oldest entry to its last burst, default timings
     - 144 cycles, 368 with a refresh of its bank, 758 and 1,214 with a
       same-word wait
   * - push to last burst, default timings
     - about 50,600 cycles, with at most about 25,400 arrivals meanwhile,
       without a same-word wait
   * - hammered bank, push to first burst
     - 268 cycles, 492 with a refresh of the bank
   * - target bank, chosen to refreshed
     - F = 147 cycles alone, G = F + 45 = 192 among several, default timings
   * - refresh after its tick
     - at most T + F = 366 cycles with the default timings, and
       max(T, F + 61) + F + 61 while 16 x T is at least F + 61
   * - owed refreshes
     - at most 2 while F is less than T, at most D / T + 2 otherwise
   * - smallest supported ``T_REFI``
     - 16 x ceil((``T_RFC`` + max(``T_RRD``, ``T_FAW``) + S + P + 64) / 16),
       288 with the default timings, 912 and 704 with the largest timings of
       section Bounds and ``T_RFC`` 511 and 300
   * - target bank, column commands
     - none from the cycle after it is chosen, but for the oldest entry of the
       slice until a last burst issues there
   * - stamp assertion
     - every resident stamp fewer than 2^15 arrivals older than
       ``newest_stamp``
