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
