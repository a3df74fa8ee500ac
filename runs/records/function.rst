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

Engine repairs after the freeze
-------------------------------

Three defects of the frozen engine RTL (commit 3d4a3dd) were found by
simulation against the interface note and mended in commit 0be943b:

- The hold register was cleared by a core reset, so a high-half weight write
  that was pending when ``rst_n`` fell, and was performed again after the
  reset, wrote its row with a low half of 0. The register is no longer reset.
- ``CONE_R2`` reset to 65536 and took any value, but tracks are copied to the
  neighbouring sector only within 128 phi units of the border, so cones beyond
  a radius of 128 lost tracks. The register now resets to 16384 and holds at
  most 16384.
- Weight accesses one idle cycle apart kept an access pending at every
  network slot, so the network never started. An access served while a jet
  waits now holds the next access back until that jet has started.

One test for each was added, and each was run on both RTL versions (a scratch
copy with ``djt_engine_cfg.sv`` and ``djt_network.sv`` of 3d4a3dd):

============================== ======================================================= ========
Run                            on the RTL of 3d4a3dd                                   on 0be943b
============================== ======================================================= ========
tagger ``test=weight_hold``    ``register 90a0 reads 00000000, expected 540725cb``,    pass
                               8 errors (the 8 writes acknowledged after the reset)
tagger ``test=cone_border``    ``register aa22 reads 00010000, expected 00004000``;    pass
                               ``event 160, index 0, sector 6: got d000420c0b86041e,
                               expected d000420c06210410``
engine ``test=access_load``    ``no result for 254 cycles while weight accesses run    pass, longest wait
                               and jet 44 is queued``; slot phases 4 to 7 gave 100     175 cycles
                               weight reads and 2 results in 800 cycles
============================== ======================================================= ========

``weight_hold`` pulls ``rst_n`` low for 40 ns, 0 to 4 ``reg_clk`` edges after
a high-half write's request rises, in 10 episodes, and reads both halves back.
``cone_border`` places a jet within 40 units of each of the eight borders and
tracks 100 to 260 units away on both sides, scores them at the reset value and
again after writes above the limit, and reads ``CONE_R2`` back after each
write. ``access_load`` stops the network with held result credits in each of
the eight slot phases, then runs weight reads and high-half writes with one
idle cycle between them, and also with none and with two to seven, and holds
every result within 253 cycles and every acknowledge within 300.

The tagger's bench has the sign-off limit of twelve runs. ``weight_hold``
replaces the run ``test=weights`` on the same case, whose traffic it still
scores, and ``cone_border`` replaces ``test=basic,case=one_sector``; the
review finding that run covered is also covered by ``marker_first``, whose
first six events carry no jet. The engine's bench has nine runs.

``signoff run --only lock,design,bench,coverage,mutants`` on commit 0be943b
with these tests:

===================== ========================== ==========================
Check                 engine                     tagger
===================== ========================== ==========================
lock, design          pass                       pass
bench                 9 runs pass                12 runs pass
coverage              lines 98.7%, branches      lines 98.7%, branches
                      97.5%                      97.2%
mutants, all          28 of 30 (bar 26)          29 of 30 (bar 26)
mutants, control      18 of 20 (bar 14)          18 of 20 (bar 14)
===================== ========================== ==========================

The survivors are of the kinds listed above, none in the changed lines. The
model's unit checks (27), the four-state reset check and the latency check
pass. Not run here: gate simulation, which needs the new netlists (sign-off
runs below). Known gaps of the new tests: ``access_load`` does not judge the
time the network stands stopped by held credits, and in two of the ten
``weight_hold`` episodes the write is acknowledged before the reset acts, so
those two do not exercise the repeated write.

Mutant survivors after the repaired RTL
---------------------------------------

The sign-off runs of the repaired RTL (SE6 for the engine, ST11 for the top)
left seven survivors: engine 0 (``step[4]`` inverted in the network's last
step), 1 (``drain_count[0]`` inverted in the gather's drain), 95
(``target_closed[1]`` stuck at 0 in the bank write) and 100 (``push`` inverted
in the result queue's entry write); top 11 (``busy[parity0]`` stuck at 0 in
the event gate's claim), 92 (``access_active`` stuck at 0 in engine 3's
network) and 108 (``distance[7]`` stuck at 0 in engine 5's ``page_newer``).

Three got tests that catch them:

- engine 0: the workload runs of both benches now fail when the interval
  between results with a full queue exceeds the 168-cycle network run that
  the plan gives for 8 lanes. The mutant gives 184 cycles;
- engine 95: the new run ``late_tracks`` holds an event's jets and sends
  copies of its closed page's tracks on both streams in the same cycles,
  then a repeated end-of-event beat. Every copy must be dropped and counted
  in ``TRACK_DROPS``, and the page's scores must not change;
- top 92: ``weight_hold`` now runs on the case ``weight_race`` (48 events,
  one jet in every sector) and releases each event's jets at a different
  offset from a broadcast weight write, then times a second write against the
  acknowledge limit and reads the row back from all eight engines. With the
  mutant the second write is never acknowledged. The mutant was built by hand
  in each of the eight engines, and the run fails for each.

Four are left, because no legal input shows them at the ports:

- engine 1 lengthens the gather's drain by one cycle and delays a score by at
  most one network slot. Every score word of every engine run is unchanged,
  and the interface gives no latency from a jet to its score;
- engine 100 misses an entry write only when a result arrives while the queue
  holds two and sends one, which cannot happen, because a network starts only
  while the queue holds at most one result. An SBY proof (abc pdr) of the
  network with both versions of the queue found them equal in every reachable
  state, and found a difference in a deliberately broken queue;
- top 11 rewrites a busy page's event tag with the value it already holds,
  and stream 1 can join a busy page only for that same event. A k-induction
  proof (SBY) of both versions side by side holds, and fails on a deliberately
  wrong version;
- top 108 needs a page closed with an event older than the jet at the head of
  the queue. Events arrive in order and an event's marker frees its page
  before any later jet reaches the head, so none occurs. A monitor of every
  engine in all 22 runs of both benches saw none.

The proofs and the hand-built mutants were run in a scratch folder and are
not in the repository. ``signoff run --only bench,mutants`` with the new tests:
engine 29 of 30 caught (bar 26) and 19 of 20 in control logic (bar 14), top
29 of 30 and 19 of 20, the same draw as before. The bench runs take 0.4 s
(engine) and 9.1 s (top) of simulation together.

Two observations from this work are not tested: no legal input was found that
makes an engine drop a stale jet (``JET_DROPS``), which the interface allows
only after a core reset, and the top's configuration receivers ignore a stray
``cfg_ack`` while idle, so a doubled acknowledge is seen only by the engine's
bench.

Checks armed by a reset
-----------------------

ST11a's gate simulation of T26's final netlist failed with random initial
state seed 1 in all 12 runs: the engine's jet-queue check
(``!(jet_valid && fill == 8)``) fired in engine 3 at 1 ns, before the reset
pipeline had reached the engine, because the check was live whenever the
engine's reset read high. Every RTL check of both levels is now armed by a
reset held for 8 cycles (``djt_check_arm``, simulation only). The engine's
synthesis still reads its checks as they were, and both levels' synthesized
netlists are byte-identical to those of E8 and T26, so no layout changed.
``signoff run --only bench,gatesim``: top 24 of 24 gate runs pass on T26's
netlists (run gs15), engine 18 of 18 on E8's (gs15e); the four-state check
passes.

Stale beats to an open page
---------------------------

A fault at line 108 of ``djt_bank_write.sv`` (``!page_open[p] && open_here[1]``
changed to ``!page_open[p] || open_here[1]``) passed every run of both benches.
With it, each stream-1 beat for an open page writes its event bits into the
page's record, so after a stale stream-1 beat the page's own later beats are
dropped as stale. No run sent a beat to an open page with other low event bits,
which the interface allows at the engine's ports and which the top's event gate
never sends.

The engine's new run ``stale_tracks`` (case ``mixed``, seed 6) sends six groups
of stale beats, alternately on stream 1 and stream 0: a copy of a taken track
with bit 70 flipped, an end-of-event beat with bit 70 flipped and tag + 2, then
both. Both streams start the group's event in the same cycle, and the stream
with the stale beats then idles for 10 cycles while the other stream sends at
least two taken tracks of the page's own event. Every stale track must be
counted in ``TRACK_DROPS`` (17 expected, 13 of them from the case), and every
score and page release must stay as the case gives.

The fault was built by hand in a scratch copy of the RTL, with Verilator as
the bench check builds it:

======================== ================= ===================================
Build                    ten earlier runs  ``stale_tracks``
======================== ================= ===================================
RTL, LANES 8             pass              pass
fault, LANES 8           pass              fail: scores 10 to 15 wrong, then
                                           no progress for 30000 cycles
RTL, LANES 16            9 pass            pass
fault, LANES 16          9 pass            fail, same seven errors
======================== ================= ===================================

The first error on the fault is
``score 10 (event 8, index 0): got 0400ffff06330a10, expected 03820c55fec8090e``
(the tag byte is printed as the event): stream 0's end-of-event beat of event
14 arrives while the page holds the stale bits, is ignored, and the page never
closes. Without that group, the first groups still fail on the count alone
(``register 230 reads 00000014, expected 0000000f``).

``signoff run signoff/engine.toml --only lock,design,bench,coverage,mutants``
with the new run (run FN1, RTL of commit 15968f0): bench 14 of 14 items, all 11 runs
pass; lines 98.7% and branches 97.5%; mutants 29 of 30 (bar 26) and 19 of 20
in control logic (bar 14), the same draw and survivors as before.

``signoff run signoff/engine.toml --only gatesim`` (run FN1g) on E8 rebuilt
at commit 5e5ae70 with ``make engine-eco NUM_THREADS=8``: 22 of 22 gate runs
pass, ``stale_tracks`` among them on the synthesized and the final netlist
from three random starts and from all ones.

Misses and gaps:

- with LANES 16, ``access_load`` fails on the unchanged RTL (``the traffic ended
  before the weight accesses``), because the workload ends before the access
  phases do. Every score of that run is right. The bench is sized for the
  8 lanes that the design uses;
- the stream-0 groups check the interface but cannot show this fault, which
  concerns stream 1 alone;
- not sent: stale beats on both streams in one cycle, a stale beat in the cycle
  that opens a page or after the stream's own end-of-event beat, a stale beat
  to a full page, and a stale track that the engine does not take;
- a wrongly accepted stale end-of-event beat shows only through wrong scores,
  a count or a hang, and no group is built so that it must change the count;
- the run uses one case, sector and seed, without beat stalls, since the
  groups rely on fixed timing;
- the tagger's bench was not run on the fault. The top's event gate admits a
  word only while its page parity is free or holds that same event, so no
  stale beat reaches an engine there.
