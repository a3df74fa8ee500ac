Function checks
===============

``signoff run --only lock,design,bench,coverage,mutants`` at both levels, on
the RTL of commit 6677a66 with the tests of commit 11ce9cb.

===================== ========================== ==========================
Check                 engine                     tagger
===================== ========================== ==========================
lock                  pass                       pass
design                14 of 14                   14 of 14
bench                 8 runs pass                12 runs pass
jet interval          168 cycles                 168 cycles
coverage              pass (lines and branches)  pass (lines and branches)
mutants, all          28 of 30 (bar 26)          29 of 30 (bar 26)
mutants, control      18 of 20 (bar 14)          18 of 20 (bar 14)
===================== ========================== ==========================

Before the tests were strengthened, the engine's draw caught 23 of 30 and
failed the bar. The survivors showed gaps in the cases: only stream 1 ever
overflowed a page, no sorter lane held more than nine tracks of one cone, keys
never differed in their low bits alone, and result credits were never held
back long enough to fill the result queue. The cases ``mixed`` and ``ties``
and the engine's ``stalls`` run now cover these.

The remaining survivors, and why each stays:

- ``djt_network.sv``, end of the network: lengthens the jet interval from
  168 to 184 cycles, still within the limit of 253, and the specification
  fixes no exact interval.
- ``djt_gather.sv``, end of the drain: one more cycle of drain, which is safe
  and does not change the interval.
- ``djt_result_queue.sv``: no reachable change, because the queue never holds
  two entries while a result arrives.
- ``djt_bank_write.sv`` and ``djt_page_control.sv``: each needs traffic that
  the top never sends (a track for a closed page with the same event bits, a
  jet newer than a closed page whose marker never came).
- ``djt_event_gate.sv``: rewrites the busy bit and event with the values they
  hold.
- ``djt_network.sv``, weight access: engine 3 answers a weight access twice;
  the second write stores the same value and the top counts engines, not
  answers. The engine bench now flags a second ``cfg_ack``, but this mutant is
  drawn only at the tagger.

Own checks on the same commit: ``python3 tests/test_model.py`` (23 passed, 0
failed) and ``scripts/fourstate.sh`` (engine and tagger pass; both were seen to
fail with the reset of ``score_valid`` removed).
