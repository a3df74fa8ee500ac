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
netlist unchanged. The top `djt_tagger` is **not signed off**. Its last sign-off
run is ST1, on run T12 (commit 853d1ce, with the ECO fix of the following commits):
scan, clock tree, hold repair, global and detailed route (0 router violations after
31 passes), a timing ECO by Vt swaps and GDS. In ST1 setup passes at every corner
(+2.1 ps at SS) and hold misses at FF by 18.4 ps. The flow now carries fixes for
ST1's findings (pin access at the south pins, the router's layers, the M6 landings
of the spine's bands, state machines kept in synthesis, a clock wire estimate
fitted to T12's extraction, slew margins, and hold fixes in the ECO). Run T13 took
them through global route (overflow 33), but its detailed route was ended by the
out-of-memory killer after 16 passes with 60 violations left, so none of them has
been through sign-off yet. A trial of the ECO's new hold steps on T12 routed 121 delay
cells to 0 router violations and left -1.4 ps of hold at FF in the flow's own
extraction (`runs/records/tagger_route.rst`,
`runs/records/tagger_signoff.rst`). The figures below come from the runs named in
`runs/README.rst`. Timing is at SS with 5% OCV and 27 ps setup uncertainty, hold at
FF; paths through the SRAMs rest on their typical-only views and are estimates.

| Target | Limit | Engine | Tagger | Run |
|---|---|---|---|---|
| Core clock, setup at SS | 889 ps | +8.6 ps, extracted, routed | +2.1 ps after the ECO (-238.5 ps before it); flat -16.4 ps at the scan hop E6 to E7 | SE3; ST1; FT4 |
| Hold at FF, both modes | 0 | +0.16 ps, extracted, routed | -18.4 ps (80 endpoints, func and shift); flat -18.4 ps func, -34.0 ps shift | SE3; ST1; FT4 |
| Scan shift clock | 10 ns | setup +856 ps, hold +0.16 ps | setup +4,564 ps, hold -18.4 ps | SE3; ST1 |
| Register clock | 10 ns | - | crossings bounded by `set_max_delay` of one core period | T2 |
| Clock slew at TT | 60 ps | 32.2 ps | passes (the slew items of `clocks`); 92.7 ps at SS at a trunk repeater in the flow's extraction | SE3; ST1; T12 |
| Clock skew / port skew | - | 28.7 ps / 17.1 ps | port skew 59.4 ps at SS (limit 44.5 ps, 208 of 586 port registers over) | SE3; ST1 |
| Flat timing across the levels | met | every functional port within its budget | both levels extracted: func setup -16.4 ps, hold -18.4 ps; shift setup +2,711 ps, hold -34.0 ps; no engine port over its budget | FT4 (T12 and E7, each after its ECO) |
| Static IR drop | 0.5% / 2.5% | 0.39% (2.76 mV), fed over the M6 pins | 2.25% on VDD (15.8 mV), 2.17% on VSS, fed at the bumps | SE3; ST1 |
| DRC, LVS, routing | clean | 0 DRC, 0 router violations, LVS pass | 0 router violations in the flow; sign-off DRC, LVS and routing in `signoff/pending` | SE3; T12; ST1 |
| Engine utilization | 54% | 52.6% (core 122.31 um square) | - | E7 |
| Channels between engines | at most 12 um | - | 11.988 um | T12 |
| Notch share of the box | about a quarter | - | 29.9% (796.9 x 260.8 um box) | T12 |
| SLVT share | at most 25% | 7.9% routed (3,756 of 47,842) | 7.9% routed (1,588 of 20,019) | `scripts/check_slvt.tcl` on the ECO databases of E7 and T12 |
| Cells | 54,000 / 28,000 | 47,844 placed | 20,034 own, routed | SE3; T12 |
| Track input to farthest bank write | at most 8 cycles | - | 7 | `scripts/latency.sh` |
| Engine score to output | at most 6 cycles | - | 5 | `scripts/latency.sh` |
| Jet interval | at most 253 cycles | 168 | 168 | bench workload, both levels |
| Power | - | 65.5 mW (51.1 mW in the SRAMs) | 534.3 mW at the workload, the eight engines included | SE3; ST1 |
| Testbench, coverage, mutants | pass | pass | bench and coverage pass in ST1, mutants in CI | SE5; ST1; CI on 22e8b45 |
| Scan shift, every chain | pass | pass, 4 chains, routed | pass, 5 chains, routed (T12 after its ECO) | `scripts/scan_shift.sh` |
| Four-state reset | no unknown control output | pass | pass | `scripts/fourstate.sh` |

Open, each in `signoff/pending` with its figure: at the top, the 162 south port nets
that T12 left open at the edge, the 78 nets that it put on M8, hold at FF (-18.4 ps),
port skew (59.4 ps against 44.5 ps), slew on 125 pins at SS, three port-ready
registers that the RTL comparison flags, LVS (the same opens) and DRC (75 M6 width
markers along the spine's edges, and markers at the port stubs and the M8 wires).
Each has a fix in the flow that has not yet reached a routed database. LVS also
reports 2,584 n-wells inside the engines without a tap, which stands as a `tool:`
row, because at the top it reads the engine's wells but not its taps (the engine's
own run passes on the same GDS). The engines' scan inputs, which the top's scan
stitching rewires, are now held at 0 for `equiv` and `rtl` (`[[inserted]] hold`),
and both pass in runs of those checks alone (T12 and T13). The gate simulation from random starts failed in ST1 on the engine's
result-queue checks; armed now by a reset seen for 8 cycles, it passes all 24 runs on
T12's netlists. Flat timing with
both levels extracted (FT4) misses by 16.4 ps in setup at the E6 to E7 scan hop and
by 18.4 ps and 34.0 ps in hold, and its three reset synchronizer inputs stay
unconstrained for OpenSTA, which times no `set_max_delay` bound from an input
without an input delay. The RTL of both levels is frozen (`doc/plan.rst`, Outlines
and RTL freeze).

![routed engine](runs/engine_routed.png)

## Test command

    make ci

`.ci/run` calls it. It runs the model's unit checks, the four-state reset check,
the latency check with the RTL's assertions, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the flow of both levels through
placement with their floorplan checks, the SLVT share, and `signoff run --early` on
both placed levels, and the scan shift simulation of both placed levels. A clean
checkout of 22e8b45 passed in about 32 minutes on 15 cores, beside a sign-off run of
the engine and an ECO route.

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
`engine-routed-image`, `tagger-place`, `tagger-cts`, `tagger-route`, `tagger-eco`
(Vt swaps for setup and hold, slower launching registers and hold delay cells
routed incrementally, on the routed top), `tagger-gds`,
`scan-shift`, `flat-timing`, `fourstate`, `ci`. Build outputs go to `build/`. Each
stage saves a database and reruns only when the content of its inputs changes, and
the stamps hold the thread count: `NUM_THREADS` for the engine (eight in `make
signoff`), `TAGGER_THREADS` (four) and `TAGGER_ROUTE_THREADS` (twelve, from T14 on) for the top.
