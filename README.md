# Displaced-track jet tagger

`djt_tagger` is the jet tagger of a Level-1 track trigger correlator, in ASAP7 at
1.125 GHz. It takes two 96-bit track streams and one 64-bit jet stream, writes each
track into the sector engine that owns it, gathers the tracks inside each jet's cone,
keeps the twelve most displaced and scores them with an INT8 network (60-16-16-1). It
is built from eight copies of one hardened partition, `djt_engine`, each with four
64x64 track banks and two 128x64 weight SRAMs.

![placed tagger](runs/tagger_placed.png)

The specification is in `doc/` (reStructuredText): `doc/plan.rst` (structure,
clocking, floorplan, budgets), `doc/interface.rst` (ports, words, registers, resets)
and `doc/design_review.rst` (review findings and the tests that cover them).

## Status

The design is **not signed off**. Both levels are placed; the engine also has its
clock tree and global route (no overflow), and its detailed route is open.
The function checks of `signoff` pass at both levels. The figures below come from
the runs named in `runs/README.rst`, on commits 63c5e9c (placement), d218f21 (engine clock tree
and global route) and 11ce9cb (function checks); timing is at SS with 5% OCV and 27 ps uncertainty, with ideal
clocks, and rests on the typical-only SRAM views, so it is an estimate.

| Target | Limit | Engine | Tagger | Run |
|---|---|---|---|---|
| Core clock, setup at SS | 889 ps | WNS +5.3 ps, TNS 0 after global route (+5.9 placed) | WNS +0.7 ps, TNS 0 placed | E5, E3, T2 |
| Hold | 0 at SS and FF | +9.9 ps at FF after the tree | +19.6 ps at SS placed | E4, T2 |
| Register clock | 10 ns | - | crossings bounded by `set_max_delay` of one core period; met | T2 |
| Engine utilization | 54% | 52.6% (core 122.31 um square) | - | E3 |
| Channels between engines | at most 12 um | - | 11.988 um | T2 |
| Notch share of the box | about a quarter | - | 29.8% (796.9 x 260.8 um box) | T2 |
| SLVT share | at most 25% | 8.2% | 0% | `scripts/check_slvt.tcl` on E3, T2 |
| Cells | 54,000 / 28,000 | 45,857 placed | 14,804 own placed | E3, T2 |
| Track input to farthest bank write | at most 8 cycles | - | 7 | `scripts/latency.sh` |
| Engine score to output | at most 6 cycles | - | 5 | `scripts/latency.sh` |
| Jet interval | at most 253 cycles | 168 | 168 | bench workload, both levels |
| Static IR drop | 0.5% / 2.5% | not run | not run | open |
| Testbench, coverage, mutants | pass | 8 runs, pass, 28/30 | 12 runs, pass, 29/30 | `runs/records/function.rst` |
| Four-state reset | no unknown control output | pass | pass | `scripts/fourstate.sh` |

Open: the engine's detailed route and GDS, the top's clock tree and routing, the
full `signoff` runs of both levels, flat timing across the levels with extracted
parasitics (a first flat run on the placed levels is in
`runs/records/flat_timing.rst`), the scan shift simulation,
static IR drop, and the flat shift timing of the second review's case 3. Every open
check stands in `signoff/pending`. The engine is about 1.7 times its estimate of
27,000 cells (`runs/records/lanes.rst`).

## Test command

    make ci

`.ci/run` calls it. It runs the model's unit checks, the four-state reset check,
the latency check with the RTL's assertions, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the flow of both levels through
placement with their floorplan checks, the SLVT share, and `signoff run --early` on
both placed levels. A clean checkout took about 20 minutes on 15 cores.

## Tools

The project needs the machine's `signoff` command (the sign-off of this project:
only `SIGNOFF PASS` is signed off), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator 5, Icarus Verilog 13, KLayout, Python 3.11 (standard library only), GNU make,
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, read
in place.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `engine/` the partition, `tagger/` the top |
| `models/` | behavioural models of the two SRAM macros |
| `model/` | bit-exact reference model (Python) |
| `tests/` | case generator and generated cases, model unit checks, four-state benches |
| `tb/` | testbenches of both levels |
| `constraints/` | SDC by level and mode (`func`, `shift`, and `flow` with `scan_en` free) |
| `flow/` | Yosys and OpenROAD scripts, one per stage; `common/`, `engine/`, `tagger/` |
| `scripts/` | own checks: floorplans, four-state reset |
| `designs/`, `signoff/` | design descriptions and sign-off configurations of both levels |
| `runs/` | run table, run records and layout pictures |

## Make targets

`make engine-place`, `make engine-views`, `make tagger-place`, `make fourstate`,
`make ci`. Build outputs go to `build/`. Each stage saves a database and reruns only
when the content of its inputs changes.
