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
