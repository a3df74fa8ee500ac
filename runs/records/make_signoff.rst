make signoff from a clean checkout
==================================

MS1 ran ``make signoff`` on a fresh clone of commit 2be67c8, in a build
folder of its own, with the engine's layout stages at eight threads.

Engine
------

The engine was rebuilt from synthesis to GDS, its ECO included, and
``signoff run signoff/engine.toml`` said::

    SIGNOFF PASS engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The lock was not compared, because the clone stood outside the project's
folder. Its ``report.json`` was compared figure by figure with that of SE3
(the run of record, on the databases of E7 and its ECO): of 204 numeric
figures, only the RTL simulation time differs (0.261 and 0.296 s). Setup
+8.6 ps at SS, hold +0.16 ps at FF, power 65.46 mW and 246,270 um of wire are
the same, so the committed flow rebuilds the signed-off engine exactly at
eight threads.

Tagger
------

The top's flow of that commit had no route that converged (T5), and its
placement was stopped by hand, since the flow had already been replaced
(T7, T8). The remaining steps then ran as the target prescribes:

- ``signoff run signoff/tagger.toml`` ended ``SIGNOFF FAIL`` with 6 checks
  passed (size, design, bench, coverage, among them), sdc, constrained and
  exceptions failed for want of ``build/tagger/final.odb``, rebuilt failed
  (no views are listed), and the layout checks were open.
- ``gatesim`` on the synthesized top failed in every run that starts from all
  ones or from a random state::

      %Error: djt_result_queue.sv:75: Assertion failed in djt_tagger_tb.dut.u_u_engine_3.u_result_queue: 'assert' failed.

  and the same at line 74 in ``u_u_engine_0``. The engine's checks are armed
  by the engine's own reset register, which powers up at 1; the top's reset
  reaches the engine's pin through the top's synchronizer and pipeline, so
  for the first cycles the engine runs from its power-up state with its
  checks armed. The engine's own bench drives its reset pin from the first
  cycle and passes. A check armed only once the reset has been seen needs a
  register that powers up cleared, which the RTL rules (no ifdef on a tool)
  leave no plain way to write; this stays open in ``signoff/pending``.
- Flat timing ran on the placed levels (the top was not routed) and failed:
  func setup -16.5 ps at SS and hold -2.4 ps at FF, 3 unconstrained reset
  inputs. The scan shift passed for the engine; the top's needed the routed
  top, and that route was also stopped by hand. The four-state reset check and the latency check
  passed. The SLVT share passed for the engine (7.9%) and could not run for
  the top, which had no ``final.odb`` (ORD-0007).

MS4: make signoff on a clean clone, to the top's global route
-------------------------------------------------------------

MS4 started ``make signoff`` on a fresh clone of commit 0329e1b (empty build
folder, HOME of its own, niced beside T22). The top's detailed route needs
19 to 26 GB and twelve threads and could not run beside T22's, so the run was
stopped once the engine's GDS was written, and the clone was then moved to the
flow of T22 (commit a97fa0f, and 9b85250 for the check named below) and built
to the top's final global route.

Engine
~~~~~~

The engine was rebuilt from synthesis to GDS at eight threads in 1 h 35 min
(route 64 min). Its views (``djt_engine.lef``, ``djt_engine_slow.lib``,
``djt_engine_typical.lib``, ``djt_engine_fast.lib``) are byte for byte those
of the engine of record (``cmp``), and so is the ECO's ``eco.def``; the GDS
differs only in its header's time stamp. ``signoff run signoff/engine.toml``
was not run on it: a following ``make tagger-groute`` at the default four
threads saw the engine stages' thread count change in their stamps and began
to rebuild the engine at four threads, and was stopped; the top was then built
with the eight-thread views named on the command line.

Top
~~~

The top's synthesis on the clone gave the same netlist as that of T18 to T22 up
to the names of its cells: with the enumerated names (``c%_``) masked, the
sorted netlists are equal, but the enumeration order differs (6,644 lines of
the two files differ). The placer reads the cells in another order, so the
layout differs from T18's from the placement on:

============================ ============ ============
Figure                       T22          MS4 clone
============================ ============ ============
first global route overflow  10           26
first WNS at SS (estimate)   -105.5 ps    -108.4 ps
pre-route ECO cells          1,694        1,641
hold cells among them        1,603        1,557
scan hop buffers removed     0            6
final global route overflow  10 (5 nets)  28 (11 nets)
final WNS at SS (estimate)   -138.6 ps    -105.4 ps
============================ ============ ============

The clone's first global route also stopped the flow of a97fa0f: its
congestion report lists 25 gcells of overflow 1 where the router counts 26 (a
gcell's overflow is summed over the layers in the report), and the check then
asked for equality. Commit 9b85250 checks that the report lists some overflow
and not more than the router's total.

So the committed flow rebuilds the engine exactly, but not the top: the top's
layout depends on the order in which synthesis names its cells, which differs
between two runs of the same inputs, and its route quality (here the overflow
at the engines' edges) depends on the layout. This stands as an open weakness;
the run of record for the top comes from T18's synthesis and placement.

Deterministic top synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two runs of the top's synthesis script on the same inputs, in two folders,
gave netlists that differ from the first ``splitnets -driver`` on: the design
dumped after each step of the script was equal up to that step and different
after it, and again after the second, plain ``splitnets``. The pass adds its
new wires in an order that changes from run to run; every later pass, and the
cell enumeration, follow that order. ``YOSYS_MAX_THREADS=1`` did not change
this. Commit 20353f0 runs ``sort`` after each ``splitnets``. Since then:

- two runs in two folders gave byte-identical ``synth.v`` (92,207 lines), and
  so did run T23 from its own source copy;
- T23's placement and a second placement of the same commit in a third folder
  (T23c, four threads) gave byte-identical ``placed.odb``.

The sorted netlist is not the one of T18 to T22: the order of the cells that
ABC receives changed, and with it the mapping (for example 427 AND2x2 in RVT
against 355). T23 is the first top run from it.

MS2 and MS3: the repaired engine RTL
------------------------------------

The engine's RTL changed after the freeze (commit 0be943b). ``make signoff``
ran on a fresh clone, in a build folder of its own, on a new machine whose
build folders were empty.

- MS2 (clone of 0be943b) sized the engine's core from the new netlist, 122.04
  um instead of 122.31, which would have moved the top's floorplan; it was
  stopped in the engine's detailed route (``engine_route.rst``, E8).
- MS3 (clone of 4f4754c, the frozen outline) rebuilt the engine from synthesis
  to GDS and views at eight threads in 85 minutes (route 69 minutes), giving E8,
  and went on to the top with E8's views. The engine's sign-off is not reached
  by the target until after the top's GDS, so it was run from the project
  folder on E8 as SE6 (``SIGNOFF PASS engine: 27 passed``).

The top (T26) then ran with four threads and its route with ten:

================ ========== ======================================================
Stage            Time (s)   Result
================ ========== ======================================================
synthesis        77         same top RTL as T23 and T25
floorplan, grid  45         same outline, same bumps (the CI floorplan check passes)
placement        196
tree             276        setup -42.1 ps, hold at FF +5.0 ps
hold             82         hold at FF -46.2 ps estimated before the route
first groute     about 600  -119.9 ps (T23: -96.4), 30 overflows (T23: 31)
pre-route ECO    about 600  1,934 hold, 287 slew and 28 clock cells, 4 moves
                            (T23: 1,667, 280, 56, 4)
final groute     about 600  -160.4 ps (T23: -115.9), 40 overflows in 12 nets at
                            engine edges (T23: 31)
detailed route   -          11,066, 3,251 and 2,906 violations after
                            passes 0 to 2 (started 19:58, pass 3
                            running at 21:03 when work stopped)
================ ========== ======================================================

The worst paths at the final global route start at the hub's core reset
register, ``u_hub.core_rst_n``, and end in channel T3, the farthest from the hub
(``u_channel_3.page_release[3]``, -160.4 ps, and the channel's other reset
loads). The ECO on the extracted, routed top is what closed T23's paths of this
kind (-141.5 ps extracted to +3.0 ps at sign-off); whether it closes T26's
was not seen. Not reached: the detailed route's end, the routed ECO, the repair
round, the GDS, the top's sign-off and the own scripts on the routed top.
