# Pigeon-MC

Pigeon-MC is the bank scheduler and crossbar tile of an inference accelerator's
logic die under hybrid-bonded DRAM, in ASAP7 at 900 MHz. A tile serves four
accelerator ports on its west edge and 128 DRAM banks in eight bank groups.
Each bank group is one `pmc_slice`, a hardened partition placed eight times
under the top level `pmc_tile`, which holds the request and response
crossbars, the register port, the refresh stagger timer and the station of a
520-bit NoC link that crosses the tile in one cycle.

![pmc_slice routed and repaired on its frozen outline (run slice 11): queue macros to the west, write data and reorder-buffer macros toward the bond array at the east edge](runs/pmc_slice_final.png)

![pmc_tile routed (run tile 19): the strip at the west edge, the eight slices in two columns with 12 um channels between them](runs/pmc_tile_final.png)

The specification is in `doc/` (reStructuredText): `plan.rst` (the
specification, floorplan and clocking), `interface.rst` (ports, registers,
slice link, bond array), `top.rst`, `datapath.rst`, `scheduler.rst`,
`protocol.rst`, `verification.rst`, `design_review.rst` and
`integration.rst`.

## Status

The design is not signed off. The RTL is frozen at commit aa89422, and the
outline is frozen from the measured slice (Specification, section
Floorplan): the slice is 129.6 x 112.32 um (14,557 um2) and the tile 321.2 x
485.28 um (155,872 um2). The slice has been routed, repaired on its routed
database, written to GDS and views, and taken through a whole `signoff run`
(run slice 11, flow of commit 6b62982): it passes slack, static drop, the
deck and the electrical checks, and leaves open 28 router markers with 4 LVS
shorts and 18 clock pins over the clock slew limit at TT
(`runs/slice_eco.rst`). The slice flow at the head of main adds a clock
buffer of its own for each memory and the south macros' bands in their
intended place (trial slice 12, `runs/slice_trial_12.rst`), and names those
buffers' nets apart from the buffers. Run slice 14 took that flow through
the repair stage, GDS, views and a whole `signoff run`
(`runs/slice_14.rst`): 17 router markers and 3 clock pins over the clock
slew limit at TT, but 2.7 ps short of setup at SS and with 4 LVS shorts, so
run slice 11 stays the slice of record. Run tile 19 (`runs/tile_19.rst`, flow of commit
56ea558) is the first routed tile from a `make` build, on run slice 11's
views: 136 overflows at global route, 2,531 router markers after four rounds
of detailed routing, then GDS and views. Its `signoff run` read -107.4 ps of
setup at SS and -18.8 ps of hold at FF, with 208 pins over the slew limit,
before the kernel ended it for lack of memory. A second run added 2,484
routing violations, 131 LVS shorts and 11.0% of static drop, and found the
tile's gate-level runs from random start states stopping on a slice
assertion before reset reaches the slice. Its deck fails 15 of 18 items,
and its only misses not in `signoff/pending` were six rows that it found
nothing under, since removed.
Flat timing of run tile 19 with run slice 11 finds six slices clocked 66 to
110 ps after the tile's link registers, and the routed slice clock trunk
breaks the clock slew limit. The tile's gate-level scan shift through all ten
chains and the four-state reset simulation pass on its final netlist. The tile's whole `signoff run` is not passed. The table
gives the specification's targets against the latest measured figures. Bench
figures come from `make ci` on commit 9744b5e (`signoff run --only
lock,design,bench,mutants`, runs named `test=NAME`), and the bench's coverage
and mutant scores from `signoff run --only coverage` and `--only mutants` on
the bench of commit 099359b, which the RTL freeze left unchanged; the slice's
whole run of run slice 11 repeats them (100% of lines and branches, 93% and
95% of mutants). Slack comes from the runs named in `runs/README.rst`, at SS,
and rests on the register files' typical-only views, so it is an estimate.
Open items stand in `signoff/pending`.

| target | bound | measured | source |
|---|---|---|---|
| row-hit bursts per cycle, lowest slice | at least 0.9 | 0.952 | tile bench `test=workload`, 9744b5e |
| random-row bursts per cycle, lowest slice | at least 0.45 | 0.461 | tile bench `test=random`, 9744b5e |
| row hits with uniformly random slices | at least 0.9 | 0.923 | tile bench `test=uniform`, 9744b5e |
| request latency, cycles | at most 6 | 4 | tile bench `test=latency`, 9744b5e |
| response latency, cycles | at most 6 | 3 | tile bench `test=latency`, 9744b5e |
| pass-through latency, cycles | exactly 1 | 1 | tile bench `test=latency`, 9744b5e |
| refresh of every bank once per `T_REFI`, down to the supported minimum | met | met at `T_REFI` = 512 with a tick shorter than a refresh | tile bench `test=registers`, 9744b5e |
| WNS at SS, `pmc_slice` | 0 or better at sign-off | +0.001 ns setup at SS and +0.004 ns hold at FF in `signoff run` on the routed and repaired slice | run slice 11, 6b62982 |
| WNS at SS, `pmc_tile` | 0 or better at sign-off | -0.107 ns setup at SS and -0.019 ns hold at FF in `signoff run` on the routed tile; flat with the slices, -0.140 ns setup at SS and -0.034 ns hold at FF | run tile 19, 56ea558 |
| line and branch coverage | at least 90% | slice 100% and 100%, tile 100% and 100% | 099359b |
| mutants caught, general and control | 26 of 30 and 14 of 20 | slice 28 and 19; tile 28 and 16, and 26 and 20 with `--seed 2` | `make ci` on 9744b5e; `--seed 2` on 099359b |
| SLVT share of cells | at most 25% | slice 1.8%, tile 0.6%, flat 1.6% on the final layouts | run tile 19 with run slice 11 |

`WINDOW_DEPTH` is 6 (Specification, section Sizing parameter). The
routed slice holds 37,509 standard cells, 51.7% of its core area with taps
and macros, and its static drop is 0.80% against its 1% share (run slice 11). The top synthesizes to
about 46,000 cells with the slices as black boxes.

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
stage is redone when the content of its inputs changes. The slice's flow ends
with a repair stage on the routed database (`flow/eco.tcl`): sizing and Vt
swaps for setup and hold buffers, timed from an extracted SPEF, and routing of
the changed nets. The own checks cover what the sign-off command does not
measure. Only those of the slice (`scripts/own_checks.sh slice`) have run on
a routed layout; `signoff/pending` records their results.
