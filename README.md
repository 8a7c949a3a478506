# Pigeon-MC

Pigeon-MC is the bank scheduler and crossbar tile of an inference accelerator's
logic die under hybrid-bonded DRAM, in ASAP7 at 900 MHz. A tile serves four
accelerator ports on its west edge and 128 DRAM banks in eight bank groups.
Each bank group is one `pmc_slice`, a hardened partition placed eight times
under the top level `pmc_tile`, which holds the request and response
crossbars, the register port, the refresh stagger timer and the station of a
520-bit NoC link that crosses the tile in one cycle.

![pmc_slice on the repaired RTL, routed and repaired in three rounds on its frozen outline (run slice 23): queue register files to the west, the four 128x64 register files along the south edge, the bond array at the east edge](runs/pmc_slice_23.png)

![pmc_tile routed and repaired in two rounds (run tile 25): the strip at the west edge, the eight slices in two columns with 12 um channels between them](runs/pmc_tile_25.png)

The specification is in `doc/` (reStructuredText): `plan.rst` (the
specification, floorplan and clocking), `interface.rst` (ports, registers,
slice link, bond array), `top.rst`, `datapath.rst`, `scheduler.rst`,
`protocol.rst`, `verification.rst`, `design_review.rst` and
`integration.rst`.

## Status

The design is not signed off. The outline is frozen from the measured slice
(Specification, section Floorplan): the slice is 129.6 x 112.32 um (14,557
um2) and the tile 321.2 x 485.28 um (155,872 um2).

The RTL at the head of main carries five repairs that no signed-off layout holds yet:

| repair | where | specification |
|---|---|---|
| no column command of another port's entry between the two bursts of an entry to the same word, so that reads and writes of different ports never tear a word | `pmc_scheduler` | Slice scheduling, section Ordering and the write done rule |
| a register access in progress when `rst_n` falls is withdrawn and performed after initialization, and a write whose `reg_ack` was already crossing into `reg_clk` is performed again then | `pmc_reg_port`, `pmc_reg_file` | Interface manual, sections Register port and Resets; Top level, section Register port |
| a write owed its second performance after a core reset keeps its replay and its access register through `reg_rst_n`, which clears the replay only when it is low while the core leaves reset, as at power-up | `pmc_reg_file` | Interface manual, sections Register port and Resets; Top level, section Register port |
| the edge where the core leaves reset clears the owed replay if the synchronized `reg_rst_n` was low there or in either of the two edges before, so that a power-up whose resets rise in the same instant clears it whichever synchronizer resolves first | `pmc_reg_file` | Interface manual, section Resets; Top level, sections Register port and Pass-through station and scan |
| the oldest window entry of a slice keeps its column commands in a bank held for refresh until a last burst has issued there, and the smallest supported `T_REFI` leaves every bank the time for a request in each round (288 at the reset values, 912 with every field at its largest) | `pmc_scheduler` | Interface manual, section Refresh; Slice scheduling, section Bounds |

Both benches have a test for each that fails on the earlier RTL
(`doc/verification.rst`, `doc/slice_verification.rst`): the tile's `order`,
`core_reset`, `register_reset`, `both_resets` and `registers` runs and the slice's
`shared_word` and `refresh_bound` runs. The tile bench also compares again
the responses transferred at the edges after `rst_n` falls, which it had
passed over at every core reset.

The slice of record is run slice 23 (`runs/slice_23.rst`, flow of commit
0c20089), the first slice routed on the repaired RTL. The slice's chains are
stitched in north-south stripes (dec0849), the register files stand side by
side along the south edge (2e1372a), and the slice's clock nets lose their
non-default rules before global route (612b36a), after run slice 20's global
route did not converge (`runs/slice_20.rst`). Run slice 22
(`runs/slice_22.rst`) routed it and repaired it in two rounds, and run slice
23 added the closing round (`5_eco3`). Its whole `signoff run` passes slack
(+10.8 ps of setup at SS, hold +5.0 ps at FF), the electrical checks, the
clocks, static drop, gatesim, bench and mutants. It leaves routing open
(`signoff/pending`) with 138 router markers, 121 of them in the scheduler's corner at x 30 to 40 um, y 80
to 100 um, where the wiring across that corner runs at two to three times the
core's mean on every layer while global route reports no overflow, and leaves
open 26 LVS shorts at those markers and 12 markers of the deck rule M4.AUX.3
at the grid's vias onto `u_queue3`'s supply pin. Its `record` check failed
on the figures of run slice 19, and a second whole run with `--record` wrote
its figures to `runs/signoff.csv`. Of the project's own checks, the scan
shift and four-state reset simulations and port skew pass, and clock slew
fails at 11 inputs of the tree's trunk buffers (worst 130.1 ps at SS against
100 ps). The slice needs a placement or global-route change that sees the
scheduler corner's wiring before its next build.

The flow at the head of main adds three changes that no finished layout holds
yet. Every stage before routing estimates signal wires with the layer values
extracted from the routed tile (e3e23bd), the slice's clock tree gives a second
driver to each trunk net whose leaf-buffer inputs it estimates over 60 ps
(e3e23bd), and the slice grid's vias onto the register files' supply bars keep
a 0.072 um M4 inside the bar (312fb27), so that they make no M4 bend
(M4.AUX.3) and no even-height M4 (M4.W.3). Run slice 24 (`runs/slice_24.rst`)
built the slice with the first two from synthesis to detailed routing. Its
global route stage ends at -7.2 ps of setup at SS on the extracted figures,
where run slice 22's ended at +4.4 ps on the platform's and then lost 61.5 ps
in routing. Its detailed routing left 302 markers after ten rounds, 296 of
them in the scheduler's corner (x 20 to 60 um, y 80 to 110 um), so the
extracted figures and the split trunk do not touch that cause. Its repair
rounds, final stage and sign-off have not been run.

The tile has not been built to the end on the repaired RTL. Runs tile 28 and
29 (`runs/tile_28.rst`, `runs/tile_29.rst`), on early views of the slice,
meet setup at the hold stage and lose 150 to 260 ps on global-route
parasitics, and their setup repair at global route had not finished a pass
when each was stopped. Run tile 30 (`runs/tile_30.rst`), on early views of
run slice 24 with the extracted figures in every stage, reads -51.0 ps of
setup at its hold stage, and its global route converged with no overflow
(run tile 29 kept 4); its repair on global-route parasitics was under way at
the end of the session. The tile of record and the flat figures below are built from the RTL
before the repairs, so their figures describe that RTL.

The tile of record is run tile 25 (`runs/tile_24.rst`, flow of commit
9557f71), built on run slice 11's views and GDS, so `levels` stays open. Its
sign-off passes hold at every corner on the slice's timing views, and leaves
open setup of -22.8 ps at SS on 7 endpoints, 19 pins over the slew limit at
SS, one clock pin over the clock slew limit at TT, the deck rule M4.W.3 (264
markers at the slice grid's vias onto the register files' supply pins) and a
static drop of 5.28% on VDD and 4.27% on VSS. The flow at the head of main
adds what the tile build after it needs: each repair round first buffers the
nets that the router laid past the slew limit and the wires of over 40 ps on
failing setup paths (c7b2e6e), the clock tree moves a register far from its
leaf to the nearest leaf below the same gate (933978d), and the slice grid
gives the vias onto the register files' supply pins an M4 of odd height
(8ab0b20). The grid trials that reached 1.72% and 1.80% of drop
(`runs/tile_grid_trials.rst`) are not in the flow.

Flat timing of run tile 25 with run slice 11 (`scripts/flat_timing.tcl`)
misses hold at FF by 0.3 ps, at the link flops of `u_req_xbar.g_slice[2]`
into `u_slice2`, where the tile's own sign-off reads +5.1 ps from the slice's
FF timing view. That view is therefore at least 5.4 ps optimistic at the
slice's inputs, and the tile's hold at FF is taken from flat timing, not from
the view. Flat setup at SS is -50.2 ps, whose worst paths are `scan_in[5]`
and `scan_in[3]` timed against the functional mode's input budget, and flat
hold at SS is +10.1 ps. Port skew misses by 0.5 ps at SS in the tile (56.5 ps
in `u_slice4`) and flat in the west column. Of the other own checks, clock
slew, Vt share, outline, the scan shift simulation (all ten chains) and the
four-state reset simulation pass on run tile 25.

The table gives the specification's targets against the latest measured
figures. Bench, coverage and mutant figures come from `make ci` on commit
0c20089 (`signoff run --only lock,design,bench,mutants,coverage` at each
level, runs named `test=NAME`); the random-row
figure comes from the same bench's `test=random` run with `+reuse=0
+window=160000` and seeds 1 to 3, which sends uniformly random addresses with
40% writes from all four ports and measures over 160,000 cycles after 600 of
warm-up. The bench's own `test=random` run reuses a recent write address for
15% of its requests and measures over 6,000 cycles (0.468 at 0c20089). Slack
comes from the runs named in `runs/README.rst`, at SS, and rests on the
register files' typical-only views, so it is an estimate. The slice's slack
comes from run slice 23 on the repaired RTL. The tile's slack and the SLVT
and flat figures are those of run tile 25 with run slice 11, built from the
RTL before the repairs. Open items stand in `signoff/pending`.

| target | bound | measured | source |
|---|---|---|---|
| row-hit bursts per cycle, lowest slice | at least 0.9 | 0.952 | tile bench `test=workload`, `make ci` on 0c20089 |
| random-row bursts per cycle, lowest slice, uniformly random addresses with 40% writes, 160,000 cycles | at least 0.45 | 0.450 to 0.455 (mean of the eight slices 0.456 to 0.458) | tile bench `test=random +reuse=0 +window=160000`, seeds 1 to 3, bff62a2 |
| row hits with uniformly random slices | at least 0.9 | 0.931 | tile bench `test=uniform`, `make ci` on 0c20089 |
| request latency, cycles | at most 6 | 4 | tile bench `test=latency`, `make ci` on 0c20089 |
| response latency, cycles | at most 6 | 3 | tile bench `test=latency`, `make ci` on 0c20089 |
| pass-through latency, cycles | exactly 1 | 1 | tile bench `test=latency`, `make ci` on 0c20089 |
| refresh of every bank once per `T_REFI`, down to the supported minimum | met | met with every timing field at its largest at the smallest supported `T_REFI` (912 with `T_RFC` 511, 704 with 300), every request answered, and with random timings at 512; the slice bench runs the reset timings at their minimum of 288 | tile bench `test=registers`, slice bench `test=shared_word` and `test=refresh_bound`, `make ci` on 0c20089 |
| WNS at SS, `pmc_slice` | 0 or better at sign-off | +0.0108 ns setup at SS and +0.005 ns hold at FF in a whole `signoff run` on the routed slice, repaired in three rounds, with 138 router markers left | run slice 23, 0c20089 |
| WNS at SS, `pmc_tile` | 0 or better at sign-off | -0.023 ns setup at SS in a whole `signoff run` on the routed and repaired tile, whose hold at FF (+0.005 ns) rests on the slice's FF view; flat with the slices, -0.050 ns setup and +0.010 ns hold at SS, and -0.0003 ns hold at FF | run tile 25, 9557f71, RTL before the repairs |
| line and branch coverage | at least 90% | slice 100% and 100%, tile 100% and 100% | `make ci` on 0c20089 |
| mutants caught, general and control | 26 of 30 and 14 of 20 | slice 29 and 19, tile 28 and 14 | `make ci` on 0c20089 |
| SLVT share of cells | at most 25% | slice 1.8%, tile 2.6%, flat 2.0% on the final layouts | run tile 25 with run slice 11 |

`WINDOW_DEPTH` is 6 (Specification, section Sizing parameter). Run
slice 11's routed slice held 37,509 standard cells, 51.7% of its core area
with taps and macros, and its static drop was 0.80% against its 1% share. The top synthesizes to about 46,000 cells with the slices as black
boxes.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off, together with Yosys (with `read_slang`), OpenROAD and OpenSTA,
Verilator 5, Icarus Verilog, KLayout and the OpenROAD flow scripts' ASAP7
platform (`$FLOW_HOME/platforms/asap7`) for the kit's libraries and the
fakeregfile macros. `make model` needs Rumur (Debian package `rumur`).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of design, bench, mutants and coverage at both levels, the slice flow through global placement, early sign-off and the floorplan check |
| `make model` | the Murphi protocol models |
| `make synth LEVEL=pmc_slice` | synthesis of one level (`pmc_slice` or `pmc_tile`) |
| `make place LEVEL=pmc_slice` | through placement and repair |
| `make all` | both levels to GDS, with the slice's views for the tile and the tile's own |
| `make tile SLICE_VIEWS=early` | the tile on early slice views, written from the globally routed slice, so that it can start while the slice routes; sign-off reads the final views |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then `scripts/own_checks.sh` |
| `make checks` | the project's own checks on the sign-off runs' netlists and parasitics: scan shift and four-state reset simulations, clock slew, port skew, Vt share, outline, flat timing and latencies |

Build results go to `build/`, which may be a link to a cache folder. A
stage is redone when the content of its inputs changes. Both levels' flows end
with a repair stage on the routed database, in two rounds (`5_eco` from the
routed database, `5_eco2` from the first round's): `flow/eco.tcl` first
buffers the nets that the router laid past the slew limit and the wires of
over 40 ps on failing setup paths along their way, then repairs slew and
load, setup by sizing and Vt swaps, and hold with buffers, timed from an
extracted SPEF that is read before the SDC, and `flow/eco_route.tcl` routes
the changed nets in a session of its own, starting a new one after DRT-1231.
The second round repairs on the extracted wires that the router laid for the
first round's changes. The slice then has a closing round (`5_eco3`,
`flow/eco_close.tcl`): it gives a site of room on either side to the cells
around the squares where the second round's router markers crowd and routes
the nets that those markers name again, buffers the ports that still meet
logic directly, repairs slew with a margin of a tenth of the limit, since the
sign-off timer reads some wires slower than the flow's extraction, and repairs
setup and hold once more. The own checks cover what the sign-off command does not
measure. They have run on both routed levels, and `signoff/pending` records
their results.
