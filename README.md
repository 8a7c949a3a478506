# Pigeon-MC

Pigeon-MC is the bank scheduler and crossbar tile of an inference accelerator's
logic die under hybrid-bonded DRAM, in ASAP7 at 900 MHz. A tile serves four
accelerator ports on its west edge and 128 DRAM banks in eight bank groups.
Each bank group is one `pmc_slice`, a hardened partition placed eight times
under the top level `pmc_tile`, which holds the request and response
crossbars, the register port, the refresh stagger timer and the station of a
520-bit NoC link that crosses the tile in one cycle.

The specification is in `doc/` (reStructuredText): `plan.rst` (the
specification, floorplan and clocking), `interface.rst` (ports, registers,
slice link, bond array), `top.rst`, `datapath.rst`, `scheduler.rst`,
`protocol.rst`, `verification.rst`, `design_review.rst` and
`integration.rst`.

## Status

The design is not signed off. The table gives the targets of the
specification against the latest measured figures, with the commit and run
that made each one. Open items stand in `signoff/pending` and `tb/pending`.

| target | bound | measured | source |
|---|---|---|---|
| row-hit bursts per cycle per slice | at least 0.9 | not yet measured | |
| random-row bursts per cycle per slice | at least 0.45 | not yet measured | |
| request latency, cycles | at most 6 | not yet measured | |
| response latency, cycles | at most 6 | not yet measured | |
| pass-through latency, cycles | exactly 1 | not yet measured | |
| placed WNS at SS, `pmc_slice` | -0.056 ns or better | not yet measured | |
| placed WNS at SS, `pmc_tile` | -0.056 ns or better | not yet measured | |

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
| `make synth LEVEL=pmc_slice` | synthesis of one level |
| `make place LEVEL=pmc_slice` | through global placement and repair |
| `make signoff` | every level from a clean checkout to GDS, and the sign-off |

Build results go to `build/`, which may be a link to a cache folder.
