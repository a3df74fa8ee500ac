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

The top `djt_tagger` is **not signed off**: `signoff run signoff/tagger.toml`
says `SIGNOFF OPEN` (run ST10, commit d9dfdfb with `signoff/pending` of the
commit that records it), 27 checks pass, and two stay open, each with its row in
`signoff/pending`:

- Routing: 3 single spacing markers of two pre-route slew nets, `pre_slew_82`
  on M2 at E6's east pin edge (twice) and `pre_slew_43` on M4 at E5's west pin
  edge, their wires 13 and 67 nm from the edge; no short, no open net.
- LVS wells: a `tool:` row (the command reads the engine's n-wells but not its
  taps at the top; the engine's own run passes wells on the same GDS). Run
  again in ST10, unchanged. Shorts, opens and ports pass.

Its layout is run T25: run T23 (the deterministic synthesis of commit 20353f0,
the ECO of commit 23842b0, rebuilt from synthesis on) with one repair round
after the routed ECO (`flow/tagger/eco_repair.tcl`, commit dc793d6), which
keeps M7 off the engines' pin edges, moves the cells of a violating net that
stand within 2 um of an edge into the channel, and routes again every net
within 1 um of a marker. It took T23's six violations (a signal short of
`page_release[6]` at E2's edge and two spacing markers) to the three above;
a second round made things worse (23) and the stage runs one. In ST10 setup
(+3.0 ps at SS) and hold (+0.3 ps at FF) in both modes, slew, capacitance
and fanout at every corner, port skew, clocks, IR drop (2.25%), power, the SDC
checks, the function checks (mutants and gate simulation included),
equivalence, crossings, lock and `drc` (no judged marker in the 432 windows
drawn) pass, and `--record` wrote the top's figures to `runs/signoff.csv`.
Flat timing of T25 (FT11) passes in both modes (setup +8.6 ps, hold +1.5 ps),
with no engine port over its budget. Records are in
`runs/records/tagger_route.rst` and `runs/records/tagger_signoff.rst`; ST9 ran
every check on T23 (26 pass, routing and LVS open on its short).

The routed ECO of 23842b0 chooses its SLVT swaps for every path within 20 ps
of setup (was 2 ps), makes a slow net's driver SLVT before it adds a slew
buffer, and gives paths from engine outputs 8 ps more hold target; before the
route its slew target is 220 ps on the estimate (was 305 ps). In T23 the
pre-route ECO put in 280 slew buffers (T22: 47), the detailed route ended at 8
violations as T22's did, and the routed ECO then found 31 slow nets (T22: 71),
28 of which an SLVT driver mended; it added 94 cells, its route needed no
restart and ended at 6 violations (T22: 45, T22b: 23).

Runs T21 and T22 (`runs/records/tagger_route.rst`) made the routed ECO on the routed top (T21:
633 cells, 2,659 violations after its route) and then moved its netlist changes
ahead of the detailed route (T22: route 8 violations, routed ECO 131 cells, 45
violations, sign-off ST5: setup -25.3 ps, hold -4.7 ps). The figures
below come from the runs named in `runs/README.rst`. Timing is at SS with 5% OCV
and 27 ps setup uncertainty, hold at FF; paths through the SRAMs rest on their
typical-only views and are estimates.

| Target | Limit | Engine | Tagger | Run |
|---|---|---|---|---|
| Core clock, setup at SS | 889 ps | +8.6 ps, extracted, routed | +3.0 ps (T23's routed ECO started at -141.5 ps, flow's extraction) | SE3; ST10 |
| Hold at FF, both modes | 0 | +0.16 ps, extracted, routed | +0.3 ps (ST9 on T23: +0.5 ps) | SE3; ST10 |
| Scan shift clock | 10 ns | setup +856 ps, hold +0.16 ps | passes in shift mode (ST7 on T23: setup +4.6 ns, hold +0.5 ps) | SE3; ST10 |
| Register clock | 10 ns | - | crossings bounded by `set_max_delay` of one core period | T2 |
| Clock slew at TT | 60 ps | 32.2 ps | passes | SE3; ST10 |
| Clock skew / port skew | - / 44.5 ps | 28.7 ps / 17.1 ps | port skew passes at every corner (ST7 on T23: 27.4 ps at SS) | SE3; ST10 |
| Flat timing across the levels | met | every functional port within its budget | passes: func setup +8.6 ps, hold +1.5 ps; shift setup +2,726.5 ps, hold +0.6 ps; no engine port over its budget | FT11 (T25's database and E7) |
| Static IR drop | 0.5% / 2.5% | 0.39% (2.76 mV), fed over the M6 pins | 2.25%, fed at the bumps | SE3; ST10 |
| DRC, LVS, routing | clean | 0 DRC, 0 router violations, LVS pass | 3 router violations and rule markers (spacing at E5's and E6's pin edges), no short, no open net; LVS shorts, opens and ports pass, wells a `tool:` row; DRC: no judged marker in the 432 of 2,160 windows drawn | SE3; ST10 |
| Engine utilization | 54% | 52.6% (core 122.31 um square) | - | E7 |
| Channels between engines | at most 12 um | - | 11.988 um | T12 |
| Notch share of the box | about a quarter | - | 29.9% (796.9 x 260.8 um box) | T12 |
| SLVT share | at most 25% | 7.9% routed (3,756 of 47,842) | 12.7% routed (2,601 of 20,538) | `scripts/check_slvt.tcl` on the ECO databases of E7 and T25 |
| Cells | 54,000 / 28,000 | 47,844 placed | 20,538 own after the ECO (1,667 of them pre-route hold cells) | SE3; T25 |
| Track input to farthest bank write | at most 8 cycles | - | 7 | `scripts/latency.sh` |
| Engine score to output | at most 6 cycles | - | 5 | `scripts/latency.sh` |
| Jet interval | at most 253 cycles | 168 | 168 | bench workload, both levels |
| Power | - | 65.5 mW (51.1 mW in the SRAMs) | 534.5 mW at the workload, the eight engines included | SE3; ST10 |
| Testbench, coverage, mutants | pass | pass | bench, coverage, mutants, gate simulation (24 of 24), equivalence and crossings pass on T25's netlist (the same as T23's) | SE5; ST10 |
| Scan shift, every chain | pass | pass, 4 chains, routed | pass, 5 chains, routed (T18, T21, T22, T22b, T23 and T25 after their ECOs) | `scripts/scan_shift.sh` |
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
should, and T25's repair round, run twice from T23's ECO, gave the same passes
both times. `make signoff` on a clean clone has not been run since the sorted
synthesis (the top alone takes about five hours), so that T23 and T25 rebuild
from a clean checkout is expected, not shown. The engines' scan inputs, which the top's scan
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
checkout of 7f15ef1 passed in 28 minutes (empty HOME, niced beside a repair
round of the top); one of 23d5d97 took 70 minutes beside two detailed routes,
and its placement of the top took the legalizer's fallback of that commit
(DPL-0017 on the first attempt).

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
SLVT swaps for setup, SLVT drivers on slow nets before any slew buffer, and the
input buffer of scan hops between facing engines removed, and nets with broken
routes, routed incrementally), `tagger-gds`,
`scan-shift`, `flat-timing`, `fourstate`, `ci`. Build outputs go to `build/`. Each
stage saves a database and reruns only when the content of its inputs changes, and
the stamps hold the thread count: `NUM_THREADS` for the engine (eight in `make
signoff`), `TAGGER_THREADS` (four) and `TAGGER_ROUTE_THREADS` (twelve, from T14 on) for the top.
The top's global route takes `TAGGER_GROUTE_ITERATIONS` congestion iterations (ten),
its detailed route `TAGGER_DROUTE_END_ITER` passes (20) and the ECO's route
`TAGGER_ECO_DROUTE_END_ITER` passes (30; T18's ECO used 10, T22 15, T22b 12 at
five threads, T23 10 at ten).
