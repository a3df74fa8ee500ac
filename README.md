# Displaced-track jet tagger

`djt_tagger` is the jet tagger of a Level-1 track trigger correlator, in ASAP7 at
1.125 GHz. It takes two 96-bit track streams and one 64-bit jet stream, writes each
track into the sector engine that owns it, gathers the tracks inside each jet's cone,
keeps the twelve most displaced and scores them with an INT8 network (60-16-16-1). It
is built from eight copies of one hardened partition, `djt_engine`, each with four
64x64 track banks and two 128x64 weight SRAMs.

![routed tagger](runs/tagger_routed.png)

The specification is in `doc/` (reStructuredText): `doc/plan.rst` (structure,
clocking, floorplan, budgets), `doc/interface.rst` (ports, words, registers, resets)
and `doc/design_review.rst` (review findings and the tests that cover them).

## Status

The engine `djt_engine` is **signed off**: `signoff run signoff/engine.toml` says
`SIGNOFF PASS` (run SE3, commit ee83787, figures in `runs/signoff.csv`), `make
signoff` on a clean clone of commit 2be67c8 rebuilt it and passed again with the same
figures (run MS1), and runs SE4 and SE5 (commit 22e8b45) passed again with the
synthesized netlist unchanged.

The top `djt_tagger` is **not signed off**. Its latest sign-off run is ST5, on run
T22 after its timing ECO (flow of commits a97fa0f and 8b5b54e), every check but
`drc`, which runs on its own (records in `runs/records/tagger_route.rst` and
`runs/records/tagger_signoff.rst`). ST5 says `SIGNOFF FAIL` with 22 checks passed;
port skew, clocks, IR drop (2.25% VDD, 2.17% VSS), gate simulation and every
function check pass. What it still fails:

- Routing, LVS and DRC: 45 rule markers and 3 shorts to VSS, about 30 of them on
  the nets of the slew buffers that the ECO put in after the route, where they
  reach engine pins in channel T2; one LVS short and DRC's 13 markers (5 rules,
  M5 and M6 bends and spacing) from them (ST3 on T18: 77 markers, 6 supply
  shorts; ST3b: 8 DRC markers).
- Setup at SS -25.3 ps (6 endpoints, spine A to spine B), hold at FF -4.7 ps (18
  endpoints, engine 7's score outputs into channel 3), in both modes (ST3: -13.1
  and -1.4 ps).
- Slew on 3 pins at SS (worst 0.387 ns on a slew buffer's input), 1 at TT.
- LVS wells: a `tool:` row (the command reads the engine's n-wells but not its taps
  at the top; the engine's own run passes wells on the same GDS). Run again in
  ST5, unchanged.
- `gatesim` fails only because its pending row is now unused: the final netlist
  passes every start state, and the row is removed.

Run T21 (commit 14243e3's flow) took the global route to ten congestion
iterations (overflow 10 on five nets) and its detailed route to 36 violations,
but its ECO on the routed top (633 cells, 615 nets routed again) broke the route
(2,659 violations; its sign-off run ST4 without `drc`: 93 rule markers, 16
supply shorts, setup -44.8 ps, hold -5.2 ps).

Run T22 (commit a97fa0f's flow, T18's tree database) makes the ECO's netlist
changes before the detailed route: a first global route gives the estimate, the
ECO chooses on it (1,603 hold cells, 47 slew and 44 clock buffers, 4 late port
registers moved, 134 slower launching registers), they are placed on the tree's
database, and the final global route routes the top with them; the guides of
the nets that overflow at an engine's edge are widened over the channel. Its
detailed route ended at 8 violations (T21: 36, T18: 51). The ECO on its
extraction (setup -143.7 ps, hold -4.2 ps before it) then needed only 131
cells (1,974 SLVT swaps, 6 scan hop buffers removed, 71 slew buffers, 46 hold
cells, 14 clock buffers) and 137 nets routed again, for +2.2 ps of setup and
+5.0 ps of hold on its own extraction. Its route stopped once on a pin without
an access point (DRT-1231) and was started again in a new session, which the
flow now does by itself (commit 8b5b54e), and ended at 45 violations, about 30
of them on the new slew buffers' nets at the engines' pin edges in channel 2.
Its sign-off run is ST5, above.

Flat timing of ST5's database (FT8) misses setup by 25.3 ps on the same
spine path as sign-off and hold by 11.1 ps on engine-to-channel paths; no engine
port is over its budget (FT6 on ST3's database: -156.9 ps into two engines
behind a slew buffer among its route faults). The figures
below come from the runs named in `runs/README.rst`. Timing is at SS with 5% OCV
and 27 ps setup uncertainty, hold at FF; paths through the SRAMs rest on their
typical-only views and are estimates.

| Target | Limit | Engine | Tagger | Run |
|---|---|---|---|---|
| Core clock, setup at SS | 889 ps | +8.6 ps, extracted, routed | -25.3 ps (6 endpoints) after the ECO (-143.7 ps before it, flow's extraction) | SE3; ST5 |
| Hold at FF, both modes | 0 | +0.16 ps, extracted, routed | -4.7 ps (18 endpoints) | SE3; ST5 |
| Scan shift clock | 10 ns | setup +856 ps, hold +0.16 ps | hold -4.7 ps (the functional paths) | SE3; ST5 |
| Register clock | 10 ns | - | crossings bounded by `set_max_delay` of one core period | T2 |
| Clock slew at TT | 60 ps | 32.2 ps | passes | SE3; ST3 |
| Clock skew / port skew | - / 44.5 ps | 28.7 ps / 17.1 ps | port skew passes at every corner (ST3: 51.6 ps at SS, one late hub register; moved since) | SE3; ST5 |
| Flat timing across the levels | met | every functional port within its budget | func setup -25.3 ps, hold -11.1 ps; shift setup +1,988.0 ps, hold -11.1 ps; no engine port over its budget | FT8 (ST5's database and E7) |
| Static IR drop | 0.5% / 2.5% | 0.39% (2.76 mV), fed over the M6 pins | 2.25% on VDD, 2.17% on VSS, fed at the bumps | SE3; ST5 |
| DRC, LVS, routing | clean | 0 DRC, 0 router violations, LVS pass | 45 router violations; 45 rule markers, 3 supply shorts, 1 LVS short; no open net; DRC 13 markers in 5 rules at two slew buffers' nets | SE3; ST5 |
| Engine utilization | 54% | 52.6% (core 122.31 um square) | - | E7 |
| Channels between engines | at most 12 um | - | 11.988 um | T12 |
| Notch share of the box | about a quarter | - | 29.9% (796.9 x 260.8 um box) | T12 |
| SLVT share | at most 25% | 7.9% routed (3,756 of 47,842) | 9.7% routed (1,964 of 20,246) | `scripts/check_slvt.tcl` on the ECO databases of E7 and T22 |
| Cells | 54,000 / 28,000 | 47,844 placed | 20,190 own after the ECO (1,603 of them pre-route hold cells) | SE3; T22 |
| Track input to farthest bank write | at most 8 cycles | - | 7 | `scripts/latency.sh` |
| Engine score to output | at most 6 cycles | - | 5 | `scripts/latency.sh` |
| Jet interval | at most 253 cycles | 168 | 168 | bench workload, both levels |
| Power | - | 65.5 mW (51.1 mW in the SRAMs) | 534.5 mW at the workload, the eight engines included | SE3; ST5 |
| Testbench, coverage, mutants | pass | pass | bench, coverage (98.7% lines, 97.2% branches in ST2a), mutants and gate simulation (24 of 24) pass | SE5; ST5 |
| Scan shift, every chain | pass | pass, 4 chains, routed | pass, 5 chains, routed (T18, T21 and T22 after their ECOs) | `scripts/scan_shift.sh` |
| Four-state reset | no unknown control output | pass | pass | `scripts/fourstate.sh` |

Each miss stands in `signoff/pending` with its figure. `make signoff` on a clean clone
(MS4, `runs/records/make_signoff.rst`) rebuilt the engine's views byte for byte at
eight threads and was stopped before the top's detailed route, which could not run
beside T22's; taken to the top's final global route, the clone's top differs from
T22's (overflow 28 against 10), since the top's synthesis named its cells in another
order on each run (`splitnets` adds its wires in a varying order) and the layout
follows that order. Since commit 20353f0 the synthesis sorts the design after each
`splitnets`: two runs in different folders give the same netlist, and two placements
of it the same database (T23, T23c). T18 to T22 come from the earlier, unsorted
netlist and do not rebuild from a clean checkout; T23 is the first top run that
does. The engines' scan inputs, which the top's scan
stitching rewires, are held at 0 for `equiv` and `rtl` (`[[inserted]] hold`), and
both pass. The RTL of both levels is frozen (`doc/plan.rst`, Outlines and RTL
freeze).

![routed engine](runs/engine_routed.png)

## Test command

    make ci

`.ci/run` calls it. It runs the model's unit checks, the four-state reset check,
the latency check with the RTL's assertions, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the flow of both levels through
placement with their floorplan checks, the SLVT share, and `signoff run --early` on
both placed levels, and the scan shift simulation of both placed levels. A clean
checkout of 23d5d97 passed in 70 minutes (empty HOME, niced beside two detailed
routes of the top; 8b5b54e took 28 minutes beside one); its placement of the top
took the legalizer's fallback of that commit (DPL-0017 on the first attempt).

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
| `scripts/` | own checks: floorplans, four-state reset, latency, SLVT share, flat timing, scan shift |
| `designs/`, `signoff/` | design descriptions and sign-off configurations of both levels |
| `runs/` | run table, run records and layout pictures |

## Make targets

`make signoff` builds both levels from a clean checkout to GDS, runs `signoff` on
the engine and then on the tagger, and the own scripts (flat timing, scan shift,
four-state reset, latency, SLVT share); it fails if any of them fails. Stages one
at a time: `make engine-place`, `engine-cts`, `engine-route`, `engine-eco` (hold
ECO by Vt swap on the routed database), `engine-gds`, `engine-views`,
`engine-routed-image`, `tagger-place`, `tagger-cts`, `tagger-preroute` (a first
global route, on whose estimate the ECO chooses its netlist changes, made on the
tree's database before the final global route: clock buffers for early port
registers, late port registers moved to an earlier net of their clock, slew
buffers, slower launching registers and hold delay cells), `tagger-groute`,
`tagger-route`, `tagger-eco` (the same ECO on the extracted routed top, with the
SLVT swaps for setup and the input buffer of scan hops between facing engines
removed, and nets with broken routes, routed incrementally), `tagger-gds`,
`scan-shift`, `flat-timing`, `fourstate`, `ci`. Build outputs go to `build/`. Each
stage saves a database and reruns only when the content of its inputs changes, and
the stamps hold the thread count: `NUM_THREADS` for the engine (eight in `make
signoff`), `TAGGER_THREADS` (four) and `TAGGER_ROUTE_THREADS` (twelve, from T14 on) for the top.
The top's global route takes `TAGGER_GROUTE_ITERATIONS` congestion iterations (ten),
its detailed route `TAGGER_DROUTE_END_ITER` passes (20) and the ECO's route
`TAGGER_ECO_DROUTE_END_ITER` passes (30; T18's ECO used 10).
