Protocol models
===============

The credits, the response ordering and the grant loop between the top and the
slices are model-checked in Murphi before their RTL is written. Two models in
``model/murphi`` cover them. ``pmc_messages.m`` holds the messages between the
top and the slices without timing, and ``pmc_pipeline.m`` holds one slice and
the top's side of its links cycle by cycle. Both are run by ``make model``,
which needs the Debian package ``rumur``, generates the verifier in
``build/murphi``, compiles it with ``cc -O2 -mcx16`` and runs it on two threads.
The target fails when a model reports an error, when a tool is missing and when
a run takes longer than 300 s.

Message model
-------------

The message model contains, for each port and slice, the credit counter, the
count of announced responses and the slots with their write pointer, done
pointer and retire pointer, and for each port the queue reservation counter,
the response queue and the port output register. A slot goes through waiting,
issued (writes only), complete, announced and free. The grant and response
links are ordered channels with any delay, so the results hold for any number
of stations on them. A request is taken by the slice as it is sent, and a done
pulse is counted by the top as it is sent. Both are the worst case for the
checks, because a slot only goes from busy to free until a new request fills
it.

Every message is checked against the state that receives it. A request for a
busy slot, a write that would overwrite write data not yet read, a grant for a
port whose oldest response is not announced, a response that finds no queue
reservation, and a credit or done count above the number of slots are errors.
Three invariants hold the credits, the counts and the reservations to the
slots and messages they stand for. The port output register checks that the
responses of one port and slice leave in request order. A ghost count of the
older requests of the same port and address checks that those take effect in
request order, apart from the slice's own rule. The liveness property requires
that every state can drain to all credits returned.

Data values are not modeled, since data travels with its slot. Ports share no
table and no link ever blocks, so two ports behave as two copies of one port.
The model therefore runs at one port and two slices, and again at two ports and
one slice. It leaves out timing, the per-cycle grant limits, the slice's
window and the DRAM, refresh, register writes and reset.

Pipeline model
--------------

The pipeline model advances one slice and the top's side of its links by one
clock cycle per rule. It contains the crossbar register, the credit counters,
the queue macro entries, the window registers (burst, readiness and
same-address wait), the bank state, the write data and reorder-buffer entries,
the pending burst 1 data of reads and writes in command order, the done, retire
and write pointers, the top's counts and reservations, and every register of
the grant loop.

.. list-table::
   :header-rows: 1

   * - edge
     - stage of the grant loop
   * - k+1
     - grant register (count decremented, reservation taken)
   * - k+2
     - slice input register
   * - k+3
     - reorder-buffer read (slot freed)
   * - k+4
     - slice output register
   * - k+5
     - arrival register (credit returned)
   * - k+6
     - port output register
   * - k+7
     - release (reservation returned)

DRAM timing is left open. In each cycle the pick takes any window entry that
its readiness registers allow, a controller precharge (an idle bank or a
refresh), or nothing, and the array reads write data and returns read data
after any delay, in command order. The rules of the plan are modeled as
written. A loaded entry takes its readiness and its wait from the state after
the cycle's command, resident entries are corrected for that command, and a
write is done only after its burst 1 data has been read from ``wd1``.

The model reports an activate of an open bank, a column command to a closed
bank or another row, a request for a busy slot, write data overwritten before
it was read or read from an entry it was not written to, a grant without an
announced response, a queue overflow, a credit or done count above the slots,
and responses out of order. Invariants hold the readiness and wait registers to
the bank state and the older entries of the window, and a ghost count checks
the same-address order at every column command. The liveness property requires
that every state can drain.

The model holds port 0 with two slots and port 1 with one slot, a window of two
entries per port, one bank with two rows and one column, and one response queue
entry per port. The queue is smaller than the slots of a port, as 8 entries are
against 32 credits, so the reservation limits the grants. With two slots on
both ports the run passed 20 million states in ten minutes without ending, so
port 1 was cut to one slot. Every check that needs two slots of a port (the
same-address wait, in-order retire after an out-of-order completion and reuse
while the other slot is busy) is made on port 0. Some paths are shorter than in
the RTL, which only brings a slot's reuse closer to its release. The crossbar
can spend a credit at the edge at which it returns, the queue macro is written
one edge after the crossbar register, an entry enters the window one edge after
that, and the top counts a done pulse at the edge it is announced. Burst 0 data
is implied by burst 1, because it moves first in command order.

The model leaves out the other slices, so it does not see two responses meet
in a port's arrival register. That case is excluded by equal link latencies
and the rule of one slice per port in a cycle. It also leaves out the age
matrix and the oldest-ready order (the open pick contains every order they can
produce), the wait bound, DRAM timings, a full window (two slots never fill a
window of two), same-edge conflicts in the queue
macro, refresh commands other than their precharge, and reset.

Results
-------

Measured with two threads on the development machine while other jobs ran.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - rules fired
     - run time
   * - ``pmc_messages``
     - 1 port, 2 slices, 2 credits, 2 addresses per slice, 2 queue entries
     - 75,637
     - 389,442
     - 3 s
   * - ``pmc_messages`` at two ports
     - 2 ports, 1 slice, otherwise as above
     - 152,928
     - 907,632
     - 6 s
   * - ``pmc_pipeline``
     - 2 ports (2 and 1 slots), window 2, 1 bank, 2 rows, 1 queue entry
     - 1,428,984
     - 7,482,344
     - 101 s

Every model reports no error. Every cover property was reached (the one for
two slices holds trivially in the run at one slice): a request waiting on an
older one of its port to the same address, a younger request completing first,
responses of two slices waiting for one port, an entry loaded in the cycle of
an activate, of a precharge and of its same-address predecessor's last burst,
a grant waiting for a reservation, and a response waiting behind the port
output register.

Rules fixed by the models
-------------------------

* A credit is spent when the request enters the crossbar register and returns
  when its response enters the top's arrival register, never at the grant.
* A slot is taken at its port's write pointer when the queue macro is written
  and is freed by the reorder-buffer read of its response.
* ``done`` follows slot order per port, at most one pulse per port in a cycle.
  A read is ready when burst 1 is in ``rob1``, a write when burst 1 has been
  read from ``wd1``.
* A grant needs an announced, ungranted response of the port in that slice and
  an unreserved entry in the port's response queue. It decrements the count
  and takes the reservation at the same edge. The slice serves a grant at its
  retire pointer.
* The reservation covers a response from the grant until it moves into the port
  output register, so it counts the grant register, the slice input register,
  the reorder-buffer read, the slice output register, the arrival register and
  the queue entry. It is returned one edge after the port output register
  loads, so the loop is 7 cycles. With that rule the arrival register never
  waits and the queue never overflows.
* The arrival register loads the port output register directly when that
  register is free and the queue is empty, and otherwise the queue tail.
* An entry loaded into the window takes its readiness from the bank state
  after the cycle's command. It waits when an older entry of its port on the
  same bank, row and column is still in the window after that command, so an
  entry that issues its last burst in the load cycle does not count.
* A wait is cleared by the last column command of the older entry itself,
  never by the later state of its slot.
* An activate turns the resident entries of its bank to column (same row) or
  precharge (other row), and every precharge, including one for an idle bank
  or a refresh, turns them to activate.
* Column commands take effect in command order. A read issued after a write to
  the same column returns the new data, which holds because ``CL`` is at least
  ``CWL``.

Counterexamples
---------------

The models as written report no error. These counterexamples came from runs
with one rule changed, and each is a case that the testbench must repeat.

.. list-table::
   :header-rows: 1

   * - case
     - what went wrong
     - rule that fixed it
   * - credit returned at the grant
     - The port reused the credit while the grant was still on its way, and the
       new request reached a slot that still held an announced response.
     - The credit returns at the arrival register.
   * - write done at its last burst command
     - The write was announced, granted and freed before ``wd1`` was read. The
       next write to that slot, seven cycles later in the model, overwrote burst
       1 while the array still had to take it.
     - A write is done after its burst 1 data is read from ``wd1``.
   * - loaded entry reads the bank state before the command
     - An entry of row 0 was loaded in the cycle that activated row 0. It held
       activate readiness and activated the open bank in the next cycle.
     - Readiness of a loaded entry comes from the state after the cycle's
       command.
   * - loaded entry reads the window before the command
     - An entry was loaded in the cycle its same-address predecessor issued its
       last burst. It kept waiting for an entry that had left, and its port
       never drained.
     - The wait of a loaded entry comes from the window after the cycle's
       command.
   * - wait cleared on the state of the older slot
     - With writes made done at their last burst, a write skipped the issued
       state, and the younger entry on its address kept waiting after the
       write had left the window.
     - The wait is cleared by the last column command of the older entry.
   * - reservation returned at the arrival register
     - With the port output register held by ``accN_rsp_ready`` low, a second
       response reached a port whose single queue entry was full.
     - The reservation is returned when the response moves into the port
       output register.
