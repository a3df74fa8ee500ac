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
figures (run MS1), and runs SE4 and SE5 (commit 22e8b45) passed again after the
result queue's checks were armed by a reset in simulation, with the synthesized
netlist unchanged. The top `djt_tagger` is **not signed off**. Its latest sign-off
run is ST2a, on run T12 (commit 853d1ce) after the timing ECO of commit 9a32c42's
flow (Vt swaps, slower launching registers and 121 hold delay cells routed
incrementally): setup passes at every corner (+1.0 ps at SS), hold misses at FF by
1.4 ps at one endpoint (-18.4 ps in ST1), and `equiv`, `rtl` and the gate simulation
pass. T12's own faults remain in it: 162 south port nets open at the edge, 72 nets
on M8, port skew of 59.5 ps against 44.5 ps, slew over the limit on 125 pins at SS,
and 75 M6 width markers at the spine's grid. The flow has fixes for all of them,
none yet through a sign-off run: the route stage redoes pin access at the restored pins, the grid lands at 116 nm, and the ECO
buffers the clocks of early port registers, buffers long nets whose far loads miss
the slew limit, and reroutes nets whose wires miss their port, run on M8 or carry
the router's last violations. Two newer top routes did not finish. T16 (T15's
global route) stopped at 35 router violations: via stacks in the engines' pin-edge
strips, and three south pins whose M7 columns ran into supply straps, because the
pin slots took the grid's offset for a strap's centre. The pin slots are fixed,
and the floorplan check now holds the south pins clear of the straps. T17, rebuilt
from the floorplan with the new slots and with the strips blocked for the top's
router, reached global route with 29 overflow and -113.5 ps at SS on the estimate,
but its detailed route did worse (150 violations after 13 passes against T16's 40),
because the router shorts into those blockages, so they are taken out again. T18, the
same tree database without the blockage, left 28 overflow and -98.4 ps at global
route and was in the third pass of its detailed route at landing. Room for the
router at the engines' pin edges is the open problem of the top's route (`runs/records/tagger_route.rst`,
`runs/records/tagger_signoff.rst`). The figures below come from the runs named in
`runs/README.rst`. Timing is at SS with 5% OCV and 27 ps setup uncertainty, hold at
FF; paths through the SRAMs rest on their typical-only views and are estimates.

| Target | Limit | Engine | Tagger | Run |
|---|---|---|---|---|
| Core clock, setup at SS | 889 ps | +8.6 ps, extracted, routed | +1.0 ps after the ECO (-238.5 ps before it) | SE3; ST2a |
| Hold at FF, both modes | 0 | +0.16 ps, extracted, routed | -1.4 ps (1 endpoint, func and shift; -18.4 ps at 80 in ST1) | SE3; ST2a |
| Scan shift clock | 10 ns | setup +856 ps, hold +0.16 ps | setup +4,564 ps, hold -1.4 ps | SE3; ST2a |
| Register clock | 10 ns | - | crossings bounded by `set_max_delay` of one core period | T2 |
| Clock slew at TT | 60 ps | 32.2 ps | passes (the slew items of `clocks`); 92.7 ps at SS at a trunk repeater in the flow's extraction | SE3; ST1; T12 |
| Clock skew / port skew | - | 28.7 ps / 17.1 ps | port skew 59.5 ps at SS (limit 44.5 ps, 208 of 586 port registers over) | SE3; ST2a |
| Flat timing across the levels | met | every functional port within its budget | both levels extracted: func setup +1.0 ps, hold -1.4 ps; shift setup +2,711 ps, hold -1.4 ps (the same functional path); no engine port over its budget | FT5, FT5b (ST2a's database and E7) |
| Static IR drop | 0.5% / 2.5% | 0.39% (2.76 mV), fed over the M6 pins | 2.25% (15.8 mV), fed at the bumps | SE3; ST2a |
| DRC, LVS, routing | clean | 0 DRC, 0 router violations, LVS pass | 0 router violations in the flow; 162 open port nets, 72 nets on M8, 75 M6.W.3 and 9 M8.S.5 markers | SE3; ST2a |
| Engine utilization | 54% | 52.6% (core 122.31 um square) | - | E7 |
| Channels between engines | at most 12 um | - | 11.988 um | T12 |
| Notch share of the box | about a quarter | - | 29.9% (796.9 x 260.8 um box) | T12 |
| SLVT share | at most 25% | 7.9% routed (3,756 of 47,842) | 7.9% routed (1,588 of 20,019) | `scripts/check_slvt.tcl` on the ECO databases of E7 and T12 |
| Cells | 54,000 / 28,000 | 47,844 placed | 20,034 own, routed | SE3; T12 |
| Track input to farthest bank write | at most 8 cycles | - | 7 | `scripts/latency.sh` |
| Engine score to output | at most 6 cycles | - | 5 | `scripts/latency.sh` |
| Jet interval | at most 253 cycles | 168 | 168 | bench workload, both levels |
| Power | - | 65.5 mW (51.1 mW in the SRAMs) | 534.3 mW at the workload, the eight engines included | SE3; ST2a |
| Testbench, coverage, mutants | pass | pass | bench, coverage (98.7% lines, 97.2% branches), mutants and gate simulation pass | SE5; ST2a |
| Scan shift, every chain | pass | pass, 4 chains, routed | pass, 5 chains, routed (T12 after its ECO) | `scripts/scan_shift.sh` |
| Four-state reset | no unknown control output | pass | pass | `scripts/fourstate.sh` |

Open, each in `signoff/pending` with its figure: at the top, the 162 south port nets
that T12 left open at the edge and the 72 nets that it put on M8 (routing,
parasitics, LVS), hold at FF (-1.4 ps, in sign-off and in both modes of the flat
timing), port skew (59.5 ps against 44.5 ps), slew on 125 pins at SS, and DRC (75 M6
width markers along the spine's edges, 9 at the M8 wires). LVS also reports 2,584
n-wells inside the engines without a tap, which stands as a `tool:` row, because at
the top it reads the engine's wells but not its taps (the engine's own run passes on
the same GDS). The engines' scan inputs, which the top's scan stitching rewires, are
held at 0 for `equiv` and `rtl` (`[[inserted]] hold`), and both pass. The flat
timing script's own faults (SI checks timed in functional mode and reset inputs
without an arrival in FT4, and in FT5 a shift-mode mean arrival of `reg_clk` that
left out the gated registers) are fixed; the RTL of both levels is frozen
(`doc/plan.rst`, Outlines and RTL freeze).

![routed engine](runs/engine_routed.png)

## Test command

    make ci

`.ci/run` calls it. It runs the model's unit checks, the four-state reset check,
the latency check with the RTL's assertions, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the flow of both levels through
placement with their floorplan checks, the SLVT share, and `signoff run --early` on
both placed levels, and the scan shift simulation of both placed levels. A clean
checkout of 70b0204 passed in 32 minutes on 15 cores (empty HOME), at low priority
beside a top detailed route at twelve threads.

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
`engine-routed-image`, `tagger-place`, `tagger-cts`, `tagger-groute`, `tagger-route`, `tagger-eco`
(clock buffers for early port registers, Vt swaps for setup and hold, slower
launching registers and hold delay cells, and nets with broken routes, routed
incrementally on the routed top), `tagger-gds`,
`scan-shift`, `flat-timing`, `fourstate`, `ci`. Build outputs go to `build/`. Each
stage saves a database and reruns only when the content of its inputs changes, and
the stamps hold the thread count: `NUM_THREADS` for the engine (eight in `make
signoff`), `TAGGER_THREADS` (four) and `TAGGER_ROUTE_THREADS` (twelve, from T14 on) for the top.
The top's global route takes `TAGGER_GROUTE_ITERATIONS` congestion iterations (three),
its detailed route `TAGGER_DROUTE_END_ITER` passes (20) and the ECO's route
`TAGGER_ECO_DROUTE_END_ITER` passes (30; T18's ECO used 10).
