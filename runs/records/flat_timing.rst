Flat timing of the placed levels
================================

``scripts/flat_timing.sh`` linked the placed tagger (T2) with the placed
engine (E3) as a module, read the placement estimate of each level's
parasitics as SPEF (the engines' with ``-path u_engine_N``), and timed func
and shift at SS and FF with ideal clocks. No level has a clock tree or
extracted parasitics yet, so these figures only show where the boundary
stands.

================ ========= ========== =========================================
Mode, corner     WNS (ps)  TNS (ps)   Verdict
================ ========= ========== =========================================
func, SS setup   +3.5      0          fail: 3 unconstrained endpoints
func, FF hold    -2.4      -200.1     fail: hold, 3 unconstrained endpoints
shift, SS setup  +1650     0          fail: 4,952 untimed scan inputs
shift, FF hold   -2.4      -200.1     fail: hold, 4,952 untimed scan inputs
================ ========= ========== =========================================

The worst setup path crossing an engine boundary has +469.9 ps, the worst
hold path +33.3 ps. The top's side of each engine port group, largest over
the eight positions, against the budget of 533 ps:

================================= ===========
Interface                         Top's side
================================= ===========
bc0, bc1                          204 ps
jet                               214 ps
reset                             211 ps
cfg in                            144 ps
credits in                        136 ps
outputs (score, cfg, release)     46 to 84 ps
================================= ===========

Causes of the failures:

- The three unconstrained endpoints are the first flops of the reset
  synchronizers. The resets carry a ``set_max_delay`` bound and no input
  delay, which satisfies the sign-off's constraint check (``--early`` passes)
  but leaves the endpoints unconstrained for a plain ``check_setup``.
- Hold at FF fails inside each engine, from the bank write data to the SRAM's
  ``wdata_in`` (50 ps hold in the SRAM view), before any hold repair.
- In shift, the top's flops and the first flop of each engine chain are
  untimed because the top's chains are not stitched yet; with ``scan_en`` held
  at 1 instead of free, 13,928 scan flops would be unclocked (the second
  review's case 3).
- ``scan_en`` reaches the engines 7.1 to 7.4 ns after the edge through about
  25 buffers, over the engine's own shift budget of 6 ns; the flat slack is
  still positive.

Routed engine with the top's clock tree
---------------------------------------

Run FT2 (``scripts/flat_timing.sh`` on commit ee83787 with the script's
changes of this run) timed the tagger flat with the routed engine after its
hold ECO (E7, parasitics extracted by OpenRCX) and the top after its clock
tree and hold repair (T4, parasitics estimated from the placement), clocks
propagated through both trees. The script now takes each level's latest
database, and the port budget of each row is the engine's own: 60% of the
period outside in ``func``, 250 ps after a scan output, 40% in ``shift``.

============ ========== ============ ================================================
Mode, corner Check      WNS (ps)     Worst path
============ ========== ============ ================================================
func SS      setup      -501.9       ``u_engine_7`` lockup latch to the first top flop
                                     of chain 2, across the die
func FF      hold       -26.9        ``trk0_data[73]`` to ``u_ingress_0.spare_q[73]``
shift SS     setup      +3,217.8     met
shift FF     hold       -26.0        ``trk0_data[73]`` to ``u_ingress_0.spare_q[73]``
============ ========== ============ ================================================

Every functional engine port meets its budget in every position. The
largest top side at SS, over the eight engines:

========== ========= ======== ========= ==============
Interface  Direction Budget   Top side  Flat slack
========== ========= ======== ========= ==============
bc0        input     533      249.3     +144.3
bc1        input     533      237.8     +165.1
jet        input     533      237.4     +153.2
cfg        input     533      234.9     +182.8
reset      input     533      159.5     +282.7
credits    input     533      62.3      +410.3
score      output    533      178.5     +467.2
release    output    533      192.0     +479.3
cfg        output    533      171.6     +469.3
credits    output    533      84.6      +533.7
scan       input     533      238.6     -111.4
scan       output    250      663.5     -501.9
========== ========= ======== ========= ==============

Causes:

- Every setup miss is a scan hop, timed in ``func`` because case analysis on
  ``scan_en`` does not remove the scan inputs' arcs. A hop leaves a lockup
  latch half a period late, and several are long: E7 to the west strip, and
  E3 to E4, whose pin bands face away from each other (-311.5 ps). The top's
  chain order must keep every hop short, or the scan inputs need an exception
  in ``func`` with its proof (``scan_en`` is 0 there, so no flop takes SI).
- The hold misses at FF are the top's own input ports into the ingress skid
  registers, which the top's hold repair read 24 ps better with its own tree
  estimate. The engine's internal hold was not the worst anywhere.
- The three unconstrained endpoints are still the first flops of the reset
  synchronizers.

Not run: flat timing with both levels routed and extracted.

FT3: the routed engine with the top of T8
-----------------------------------------

FT3 ran ``scripts/flat_timing.sh`` on the engine's ECO database (extracted by
OpenRCX) and T8 after its tree and hold repair (parasitics estimated from the
placement), clocks propagated through both levels' trees:

.. code-block:: text

    func  SS setup WNS   -65.2 ps  TNS  -8305.4 ps  unclocked scan flops 0  unconstrained endpoints 3  engine ports over budget 1
    func  FF hold  WNS   -11.6 ps  TNS   -467.9 ps  unclocked scan flops 0  unconstrained endpoints 3
    shift SS setup WNS  2905.0 ps  TNS      0.0 ps  unclocked scan flops 0  untimed scan inputs 0  engine ports over budget 0
    shift FF hold  WNS   -12.2 ps  TNS   -533.4 ps  unclocked scan flops 0  untimed scan inputs 0

The worst position of each engine interface in ``func`` at SS:

========== ========= ======== ========= ==============
Interface  Direction Budget   Top side  Flat slack
========== ========= ======== ========= ==============
bc0        input     533      237.2     +160.9
bc1        input     533      238.1     +173.7
jet        input     533      235.2     +184.2
cfg        input     533      238.6     +205.5
reset      input     533      155.6     +297.2
credits    input     533      53.8      +405.1
score      output    533      217.3     +467.7
release    output    533      67.7      +555.9
cfg        output    533      172.8     +469.1
credits    output    533      79.5      +539.3
scan       input     533      87.6      -26.5
scan       output    250      253.5     -26.5
========== ========= ======== ========= ==============

What changed from FT2:

- The scan hops follow T5's tour now: the worst is -26.5 ps, from E6's scan
  output to E7's scan input across T3 (253.5 ps of the 250 ps budget), against
  -501.9 ps in FT2. One more hop, E0 to E1 across T1, reads -5.2 ps within
  its budget.
- The worst setup path is inside the top: from ``u_realign.target_event[7]``
  in the west strip to the jet ingress in the hub (-65.2 ps), one cycle
  across about 280 um of spine.
- Hold at FF is still the track inputs into the ingress skid
  (``trk1_data[42]`` to ``u_ingress_1.spare_q[42]``, -11.6 ps, from -26.9).
- The three unconstrained endpoints are the reset synchronizers' first
  flops, as before.

Not run: flat timing with both levels routed and extracted.

Engine ports over budget fail the check
---------------------------------------

An engine port whose top side was over its budget used to raise only the
count ``engine ports over budget`` in the summary, and the check still passed.
Since commit 3f8bb26 such a port is one of the check's failures, so it sets
the exit code and fails ``make signoff``.

The check was run on two inputs, both the placed levels of the CI build of
commit 4f4754c (engine and top estimated from the placement, ideal clocks):

- FT12, the committed constraints: no engine port over its budget (the worst
  top side is 212.6 ps, the ``cfg`` inputs of E0 and E1, against 533). The
  placed levels miss setup by 8.6 ps and hold by 6.3 ps, as placed levels
  without a tree do, so the check fails on those alone::

      func  SS setup WNS    -8.6 ps  TNS     -9.0 ps  unclocked scan flops 0  unconstrained endpoints 0  engine ports over budget 0  FAIL: negative setup slack

- FT12b, a bad input: a copy of the top's constraints with the core period
  set to 300 ps, so that each functional budget is 180 ps. The ``cfg`` inputs
  of E0 and E1 (212.6 and 212.5 ps) are then over it, and the check lists
  them among its failures::

      u_engine_0  cfg      input      44     180    212.6    -159.6  u_engine_0/cfg_in_write/D
      func  SS setup WNS  -597.6 ps  TNS -16485108.0 ps  unclocked scan flops 0  unconstrained endpoints 0  engine ports over budget 2  FAIL: negative setup slack, engine ports over budget

FT13 ran the check on the repaired engine as routed (E8's ECO database,
extracted) and the top T26 after its tree (``cts.odb``, estimated from the
placement, before the pre-route ECO), the latest top database of the repaired
RTL that the script takes. No engine port is over its budget: the worst top
side is 241.4 ps of 533, at the ``cfg`` inputs of E0 and E1, and the worst
output is 164.3 ps (``score`` of E0). The check fails on the top's own paths,
which the pre-route and routed ECOs are there to mend::

    func  SS setup WNS   -20.0 ps  TNS   -719.8 ps  unclocked scan flops 0  unconstrained endpoints 0  engine ports over budget 0  FAIL: negative setup slack
    func  FF hold  WNS    -9.2 ps  TNS   -339.2 ps  unclocked scan flops 0  unconstrained endpoints 0  FAIL: negative hold slack
    shift SS setup WNS  1984.8 ps  TNS      0.0 ps  unclocked scan flops 0  untimed scan inputs 0  engine ports over budget 0  PASS

Not run: the check on a routed top of the repaired RTL, since T26 had not
finished its detailed route (``make_signoff.rst``, MS3).

FT14 ran the check on E8 as routed and T26 after its routed ECO (the ECO
route's database, extracted, before its repair round, which moves cells off
the engines' edges and routes nets again but changes no net of the netlist).
It passes in both modes, and no engine port is over its budget (the worst top
side is 251.7 ps of 533, at the ``cfg`` inputs of E0)::

    func  SS setup WNS    10.2 ps  TNS      0.0 ps  unclocked scan flops 0  unconstrained endpoints 0  engine ports over budget 0  PASS
    func  FF hold  WNS     3.6 ps  TNS      0.0 ps  unclocked scan flops 0  unconstrained endpoints 0  PASS
    shift SS setup WNS  2117.0 ps  TNS      0.0 ps  unclocked scan flops 0  untimed scan inputs 0  engine ports over budget 0  PASS
    shift FF hold  WNS     1.4 ps  TNS      0.0 ps  unclocked scan flops 0  untimed scan inputs 0  PASS
    flat timing: PASS

FT15 ran ``make flat-timing`` on E8 and T26 after its repair round (the
layout of record, commit 0f95c2a)::

    func  SS setup WNS    10.2 ps  TNS      0.0 ps  unclocked scan flops 0  unconstrained endpoints 0  engine ports over budget 0  PASS
    func  FF hold  WNS     3.6 ps  TNS      0.0 ps  unclocked scan flops 0  unconstrained endpoints 0  PASS
    shift SS setup WNS  2115.6 ps  TNS      0.0 ps  unclocked scan flops 0  untimed scan inputs 0  engine ports over budget 0  PASS
    shift FF hold  WNS     1.4 ps  TNS      0.0 ps  unclocked scan flops 0  untimed scan inputs 0  PASS

The worst top side of an engine port is 251.7 ps of its 533 ps budget
(``u_engine_0`` configuration inputs), as in FT14.
