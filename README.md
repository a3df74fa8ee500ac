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

FIGURES_TABLE

## Test command

    make ci

`.ci/run` calls it. It runs the model's unit checks, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the four-state reset check, the
engine flow through global placement with its floorplan check, and `signoff run
--early` on both levels.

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
