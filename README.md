# Pigeon-MC

Pigeon-MC is the bank scheduler and crossbar tile of an inference accelerator's
logic die under hybrid-bonded DRAM, in ASAP7 at 900 MHz. A tile serves four
accelerator ports on its west edge and 128 DRAM banks in eight bank groups.
Each bank group is one `pmc_slice`, a hardened partition placed eight times
under the top level `pmc_tile`, which holds the request and response
crossbars, the register port, the refresh stagger timer and the station of a
520-bit NoC link that crosses the tile in one cycle.

![pmc_slice after placement: queue macros to the west, write data and reorder-buffer macros toward the bond array at the east edge](runs/pmc_slice_place.png)

The specification is in `doc/` (reStructuredText): `plan.rst` (the
specification, floorplan and clocking), `interface.rst` (ports, registers,
slice link, bond array), `top.rst`, `datapath.rst`, `scheduler.rst`,
`protocol.rst`, `verification.rst`, `design_review.rst` and
`integration.rst`.

## Status

The design is not signed off. Both levels are synthesized at full size and
placed on their floorplans; clock trees, routing and GDS are not built yet.
The table gives the specification's targets against the latest measured
figures. Bench figures come from `make ci` on commit 25b707a (`signoff run
--only lock,design,bench,mutants`, runs named `test=NAME`); slack comes from the
placement reports of the runs named in `runs/README.rst`, at SS with ideal
clocks and placement parasitics, and rests on the register files'
typical-only views, so it is an estimate. Open items stand in
`signoff/pending`.

| target | bound | measured | source |
|---|---|---|---|
| row-hit bursts per cycle, lowest slice | at least 0.9 | 0.952 | tile bench `test=workload`, 25b707a |
| random-row bursts per cycle, lowest slice | at least 0.45 | 0.461 | tile bench `test=random`, 25b707a |
| row hits with uniformly random slices | at least 0.9 | 0.923 | tile bench `test=uniform`, 25b707a |
| request latency, cycles | at most 6 | 4 | tile bench `test=latency`, 25b707a |
| response latency, cycles | at most 6 | 3 | tile bench `test=latency`, 25b707a |
| pass-through latency, cycles | exactly 1 | 1 | tile bench `test=latency`, 25b707a |
| refresh of every bank once per `T_REFI`, down to the supported minimum | met | met at `T_REFI` = 512 with a tick shorter than a refresh | tile bench `test=registers`, 25b707a |
| placed WNS at SS, `pmc_slice` | -0.056 ns or better | -0.0020 ns | run slice 5, repeated by `make ci` on 25b707a |
| placed WNS at SS, `pmc_tile` | -0.056 ns or better | -0.0176 ns | run tile 5, ea54e93 |
| mutants caught, general and control | 26 of 30 and 14 of 20 | slice 28 and 19, tile 28 and 15 (tile 23 of 30 with `--seed 2`) | `make ci`, 25b707a |
| SLVT share of cells | at most 25% | 0% at both levels | runs slice 5 and tile 5 |

`WINDOW_DEPTH` is 6 (Specification, section Sizing parameter). The slice
synthesizes to 31,850 cells and places at 32,652 standard cells in a
122.3 x 105.8 um outline; the top synthesizes to 46,601 cells with the
slices as black boxes and places at 50,365 in a 306.5 x 459.4 um die. The
outlines are derived in `runs/slice_outline.rst` and are not frozen yet.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off, together with Yosys (with `read_slang`), OpenROAD and OpenSTA,
Verilator 5, Icarus Verilog, KLayout and the OpenROAD flow scripts' ASAP7
platform (`$FLOW_HOME/platforms/asap7`) for the kit's libraries and the
fakeregfile macros. `make model` needs Rumur (Debian package `rumur`).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of design and bench at both levels, the slice flow through global placement, early sign-off and the floorplan check |
| `make model` | the Murphi protocol models |
| `make synth LEVEL=pmc_slice` | synthesis of one level (`pmc_slice` or `pmc_tile`) |
| `make place LEVEL=pmc_slice` | through placement and repair |
| `make all` | both levels through placement, with the slice's views for the tile |

Build results go to `build/`, which may be a link to a cache folder. The
flow stops after placement for now; clock trees, routing, GDS and the full
sign-off run are not built yet.
