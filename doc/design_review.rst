Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, working concrete cases through it. A second set of
cases was found later by reading the plan and the requirements. Each finding
below was shown on a failing case, and the plan was corrected. The last column
names the test or run that shows the case handled. Tile runs are runs of the
tile testbench (``+test=NAME``), and slice runs are runs of the slice
testbench.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - O1. Four ports stream reads from word addresses p x 2^12. With the bank
       taken from address bits 11:8 alone, all four streams meet in bank 0 of
       every slice with rows 0 to 3, and a slice makes about 0.36 bursts per
       cycle on row hits.
     - serious
     - The bank is bits 11:8 XOR 15:12 XOR 19:16 XOR 23:20, the row unchanged.
     - tile run ``aligned``
   * - O2. An entry loaded into the window in the cycle of an activate, a
       precharge or a last burst to its bank takes its readiness from
       registers that miss that command, and activates an open bank, reads a
       closed one, or waits forever for a same-address entry that has left.
     - serious
     - A loaded entry takes readiness and wait from the state after the
       cycle's issue, through the same correction as resident entries. The
       pipeline model contains this bypass.
     - slice run ``load_bypass``, with the bond array model checking every
       timing; pipeline model
   * - O3. One port alone to slice 0 has four window entries, so row hits stall
       at each bank change (about 0.68 bursts per cycle) and random rows reach
       about 0.27.
     - serious
     - The throughput targets are measured with four ports sending, as the
       requirements state them for a slice. One-port figures are measured and
       reported. A bank whose open row no window entry uses is precharged once
       ``T_RAS`` allows.
     - tile runs ``workload``, ``random`` and ``one_port``
   * - O4. A write counted as ready once its commands issue frees its slot at
       the reorder-buffer read, and the next write to that slot rewrites the
       write data macros before the old data has gone to the array when the
       write latency is 11 or more.
     - serious
     - A write is ready to leave only after its burst 1 data has been read
       from ``wd1``.
     - tile run ``order`` (all 32 slots of one port with ``CWL`` = 31, read
       back); slice run ``write_stream``; pipeline model
   * - O5. With a reservation of 6 cycles or more, a 6-entry response queue
       holds a port to about 0.86 responses per cycle, and a single-pass
       random allocator makes about 0.83 grants per port.
     - minor
     - The queue is sized by B3, and the allocator is a wavefront allocator
       with a rotating priority diagonal.
     - tile runs ``workload`` and ``uniform`` (response rate per port)
   * - L1. ``rst_n`` falls two cycles after an activate of bank 5. The slice
       restarts with every bank taken as precharged and the next request
       activates an open bank. A read in flight returns after the reset with
       no slot, and a write loses its data beat.
     - serious
     - Each slice initializes the DRAM after reset (quiet time, precharge all,
       refresh all, ``init_done``), ignoring read data meanwhile, and the ports
       stay closed until every slice is done.
     - tile run ``core_reset``
   * - L2. Younger reads keep hitting the open row of bank 3 while the oldest
       entry needs another row there, so its precharge never becomes ready,
       the port's credits run out and the port stops. After 2^15 arrivals the
       stamps misorder the age matrix.
     - serious
     - After a set wait, younger column commands to a bank are not ready
       while an older entry or an overdue refresh needs another row there.
       The wait bound is stated in the Slice scheduling section, and an
       assertion holds every resident stamp within 2^15 arrivals.
     - slice run ``hammer``, with the bound asserted
   * - L3. A read is acknowledged and ``rst_n`` then clears the acknowledge and
       the read data, so the front end completes with changing data. A write
       held during reset is performed before the slices leave reset and
       reaches only the top.
     - serious
     - The ``clk`` half of the handshake is reset by ``reg_rst_n`` synchronized
       into ``clk``, and an access is held unacknowledged while the core or any
       slice is in reset or initialization.
     - tile runs ``core_reset``, ``reg_reset`` and ``both_resets``
   * - L4. ``rst_n`` clears the pass-through station for its length, and that
       many flits of the NoC link, which has no ready, are lost.
     - serious
     - The station has no reset and no clock gate.
     - every tile run compares ``pass_out`` with ``pass_in`` in every cycle,
       through every reset
   * - L5. Window valid bits behind a clock gate enabled by load or issue keep
       stale entries through a reset, which then issue and return credits the
       top never gave. A gate whose SE pin ignores ``scan_en`` stops the chain
       behind it.
     - serious
     - The gate enable is the functional enable OR the synchronized reset, and
       SE takes ``scan_en``.
     - tile run ``core_reset`` (mid-traffic, every response and credit
       checked); the scan shift simulation
   * - B1. About 1,300 wires cross the middle row boundary, which a 20 to 25 um
       strip cannot carry, and moving them over the west column overloads the
       M6 drops.
     - serious
     - A 50 um strip carries them on M3, M5 and M7 at no more than 70% of the
       tracks, with M7 over the west column for the rest.
     - the bus plan's track table in the Integration notes; the tile's global
       route overflow
   * - B2. A 110 x 85 um slice at 53.8% utilization, and four rows of 85 um with
       three channels, do not fit the stated tile outline.
     - serious
     - The outline is derived from the slice area, the strip and the channels
       (Specification, section Floorplan) and fixed at RTL freeze.
     - the outline and utilization script at RTL freeze
   * - B3. The reservation lasts 7 cycles from grant to release, so 6 entries
       give 0.86 responses per cycle per port.
     - serious
     - The queue holds 8 entries plus one for each station on the grant or
       response path.
     - tile runs ``workload`` and ``backpressure``
   * - B4. The named registers alone come to about 9,050 flops, so the top may
       synthesize at 21,000 to 24,000 cells against 18,000.
     - minor
     - The first synthesis corrects the planned size. Nothing is padded or
       cut.
     - the first synthesis run record
   * - B5. The slice link table summed to 309 bits against 310.
     - minor
     - ``init_done`` is the 310th bit.
     - the slice port list
   * - B6. Stacked in one column, the six west macros need 134 um of an 85 um
       slice, and a 67 um column leaves 18 um of M4 for the east-west data.
     - minor
     - No vertical line through the slice meets more than about 34 um of
       macro.
     - the floorplan check in CI
   * - S1. The array needs ``T_RP`` = 18 and software has programmed it. A core
       reset returns the timing registers to their defaults, so refreshes
       after initialization and the first requests issue 4 cycles too early,
       before the held register write can restore the value.
     - serious
     - Initialization spaces its commands by the largest count each timing
       field can hold. After a core reset the ports stay closed until software
       writes ``CTRL.PORT_EN``, and for 512 cycles more, so that any refresh
       issued under the defaults has finished.
     - tile run ``core_reset``, with the bond array model holding the
       array's own timings
   * - S2. The bond array's view has only setup on its inputs and one
       clock-to-output delay of 445 ps. A fast slice flop can change a command
       before a late array clock captures it, unchecked, and hold analysis
       credits the array's outputs with 445 ps of minimum delay.
     - serious
     - The view has hold arcs on every input and an early clock-to-output
       value for hold, while setup keeps 445 ps.
     - the slice's hold analysis at FF
   * - S3. If only the longest link had a station, a grant to slice 7 in cycle
       10 and one to slice 0 in cycle 11 would bring both responses to port 0
       in cycle 15.
     - serious
     - Every slice link has the same latency in each direction, and stations
       are added to every link alike.
     - an assertion in every tile run that at most one response reaches a
       port in a cycle
   * - S4. With only the head of each port buffer offered, four ports aimed at
       uniformly random slices meet 3.31 slices on average, about 0.82 requests
       per port per cycle, below the 0.9 that row hits need. Sequential
       streams hide it.
     - serious
     - Each port buffer offers several requests to different slices at once,
       in order within a slice.
     - tile run ``uniform``
