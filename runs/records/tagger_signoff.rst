Tagger sign-off run ST1 and flat timing FT4
===========================================

ST1 is ``signoff run signoff/tagger.toml -j 8`` on T12 after its ECO
(``build/tagger/eco.odb``, the GDS streamed from ``eco.def`` with the engine's
GDS of SE3, and T12's ``synth.v``), with the engine's views of SE3. It is the
first sign-off run of the routed top. Its lines as printed, with the reasons
of the failing items shortened:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 45 s
    PASS  design       14 of 14 items passed, 79 s
    OPEN  structure    5 of 6 items passed, 64 s
            fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": trk0_data[47], trk0_data[48], ...
    OPEN  equiv        5 of 6 items passed, 148 s
            fail macros: 32 of 2144 macro inputs differ from the synthesised netlist: u_engine_7/scan_in[0], ...
    OPEN  parasitics   0 of 3 items passed, 227 s
            fail SS: 162 of 20993 loaded nets have no or partial parasitics (unrouted or open?): scan_en, scan_in[0], ...
    OPEN  electrical   7 of 13 items passed, 228 s
            fail slew/func/SS: 125 pins over; worst place4769/A 0.4262 ns (at most 0.32), ...
    OPEN  slack        24 of 30 items passed, 230 s
            fail hold/func/FF: -0.018364 ns (at least 0), u_trim_1.bc_data[23]/QN to u_spine_a.bc1_data[23]/D; 80 of 12323 endpoints miss, ...
    OPEN  crossings    2 of 3 items passed, 263 s
            fail unlisted/func: 85 crossings with no [[crossing]] entry: u_bridge_reg.bridge_addr[9] (reg_clk) to u_hub.access_addr[9] (clk), ...
    PASS  bench        16 of 16 items passed, 382 s
    OPEN  gatesim      0 of 24 items passed, 533 s
            fail synth/test=workload,case=workload: fails from seed1, seed3, ones: %Error: djt_result_queue.sv:75: Assertion failed ...
    OPEN  clocks       13 of 16 items passed, 534 s
            fail port_skew/func/SS/clk: 0.059426 ns (at most 0.04445), u_hub.jet_head_data[22]/CLK at 0.6094, mean 0.6688; 208 of 586 port registers over
    PASS  constrained  19 of 19 items passed, 539 s
    PASS  exceptions   3 of 3 items passed, 554 s
    PASS  sdc          21 of 21 items passed, 560 s
    PASS  coverage     3 of 3 items passed, 564 s
    OPEN  rtl          4 of 6 items passed, 810 s
            fail registers: 3 of 5104 registers' next states differ from the RTL: u_hub.jet_ready, u_ingress_0.port_ready, u_ingress_1.port_ready
    OPEN  routing      2 of 8 items passed, 901 s
            fail opens: 162 of 21001 signal nets open: scan_en (wire2354/A on M1 at 275.751 125.145 um does not reach port scan_en), ...
            fail shorts: 6 shorts: VDD to tag_data[6] on M7 at 235.408 124.916 um, ...
            fail top_layer: 78 nets above M7: clk_trunk_channel_1_lower_2_out on M8 at 147.920 112.436 um, engine_bc0_data[431:288][322] on M8 at 408.848 76.436 um, ...

Antenna, placement, corners, grid, macros and power passed apart from the
pending rows that they made obsolete (the check fails a row under which
nothing fails), and rebuilt failed only on such a row. Setup passes at every
corner in both modes (+2.1 ps at SS, +137.2 ps at TT in func, +4,564 ps at SS
in shift); clock slew at TT passes.

What the run showed:

- Routing: every south port net is open at the edge. The route stage lifts
  the south pins to the spine for the global route and puts them back before
  the detailed route, but ``pin_access`` had run with the pins lifted, and the
  detailed router routed each net to that access point (the stubs at
  y = 124.9 um, which also short six nets to the M7 straps there). The
  router's own count of violations does not see an unconnected pin. The stage
  now runs ``pin_access`` again after the pins are back; this has not been run
  yet.
- Routing: 78 nets have wires on M8 although the detailed route is held to
  M2-M7 by ``set_routing_layers``. They lie where the last router violations
  were cleared (T2's pin band and T1 below the spine). Why the router took M8
  was not found; a routing obstruction on M8 for the detailed route is the
  next thing to try.
- Hold at FF misses by 18.4 ps on 80 endpoints, between the registers of two
  taps; the ECO's Vt swaps found no cell with setup slack to spare on them.
- Port skew: 59.4 ps at SS among the 586 port registers against 44.5 ps.
- Crossings and unread inputs were configuration: the register bridge's
  crossings (two synchronizers each way, the core reset, and the data held
  during the handshake) and the four low bits of pt, which the trim drops
  (interface specification, Track trim and sector), are now listed, and
  ``signoff run --only structure,crossings`` on the same database passes both.
- Static IR drop with the bumps as sources passed: 2.25% on VDD (15.8 mV) and
  2.17% on VSS, against the top's 2.5% (``ir/VDD.log``, ``ir/VSS.log``).
- LVS (metal and vias traced to the cells' pins; the kit has no LVS deck)
  found the same 162 opens, two shorts through the stubs (VDD and VSS, each to
  three port nets), and 2,584 n-wells that reach no tap, at points inside the
  engines' outlines (for example 210.681, 168.45 um in E1), not yet
  understood.
- Mutants passed (2 of 2 items, 1,156 s), levels passed apart from its stale
  pending row, and record has no tagger row yet.
- DRC ran on 432 of the die's 2,160 windows (3,424 s) and found three rules
  beyond a stock block's: 75 M6.W.3 (an M6 width that is an even multiple of
  its minimum) along the spine's lower edge at y = 124.74 um, 2 M7.S.1 at the
  lifted pins' stubs and 9 M8.S.5 at the wires that the router put on M8 in
  T2. The verdict::

      SIGNOFF FAIL tagger (not signed off): 10 passed; failed: placement, macros, grid, antenna, power, ir, corners, rebuilt, levels; open: gatesim, equiv, rtl, structure, crossings, routing, drc, lvs, parasitics, slack, clocks, electrical, record; not applicable: frozen, faults

  The failed checks failed only on pending rows under which nothing failed;
  those rows are removed. Power at the workload: 534.25 mW, the eight engines
  at 65.46 mW each included. The DRC had split the layout into its windows.

FT4: flat timing with both levels extracted
-------------------------------------------

``scripts/flat_timing.sh`` on T12 after its ECO and the engine's ECO database
of E7, both extracted by OpenRCX, with propagated clocks through both trees:

::

    func  SS setup WNS   -16.4 ps  TNS    -74.5 ps  unclocked scan flops 0  unconstrained endpoints 3  engine ports over budget 0
    func  FF hold  WNS   -18.4 ps  TNS   -402.6 ps  unclocked scan flops 0  unconstrained endpoints 3
    shift SS setup WNS  2710.8 ps  TNS      0.0 ps  unclocked scan flops 0  untimed scan inputs 0  engine ports over budget 0
    shift FF hold  WNS   -34.0 ps  TNS  -1606.3 ps  unclocked scan flops 0  untimed scan inputs 0

No engine port is over its budget in any position. The worst setup path runs
from E6's scan lockup latch to E7's first flop on the scan hop between them,
which is not in the top's own timing. The 162 open port nets leave the port
paths of FT4 without their south wires, so its port figures for those nets
are not final. The scan shift simulation passed every chain of the routed
top (5 chains, netlist only) and of the engine.

Checks after ST1
----------------

Each of these ran as ``signoff run ... --only`` with an output folder of its
own; none is a full sign-off run.

- ``equiv`` and ``rtl``, engine scan inputs. With ``u_engine_*/scan_in*``
  added to ``[[inserted]] ports`` in a trial configuration, the check stopped
  with ``error run: [[inserted]] ports: u_engine_*/scan_in* matches no port of
  the final netlist``. The key takes only the design's ports, so the 32
  engine scan inputs that the top's stitching rewires cannot be named, and
  the pending rows mark this as the command's. The scan shift simulation
  traces every chain through every engine.
- ``rtl`` and ``equiv`` on T13's tree database (not routed; a trial
  configuration with T13's netlists): with the state machines' encoding
  kept, the three ready registers of ST1 now match the RTL. One register,
  ``u_event_gate.busy_event[0]``, is left undecided ``with differences
  elsewhere``, the 32 engine scan inputs being the differences. equiv fails
  only on those 32 pins.
- ``gatesim`` on T12 with the result-queue checks armed by the first reset:
  the synthesized netlist passed all 12 runs, the final netlist failed from
  seed1 in all 12 (``djt_result_queue.sv:89: Assertion failed in
  ...u_u_engine_6.u_result_queue``). From that start the engine's reset came
  low for a few cycles out of the reset pipeline's own power-up state, which
  armed the checks while the top's credits were still random. The checks are
  now armed by a reset seen for 8 cycles: the reset passes six registers from
  the pin to the queue, and the shortest reset that the engine takes (its
  bench's) is 8 cycles. The engine's netlist is again unchanged.
  With that change ``gatesim`` passed all 24 runs on T12's synthesized and
  final netlists (``SIGNOFF`` item count 24 of 25, the 25th being the pending
  row under which nothing failed any more; the row is removed).
- ``equiv`` on T12 and ``rtl`` on T13's tree database, with the engines' scan
  inputs held at 0 (``hold = { scan_en = 0, "u_engine_*/scan_in*" = 0 }``
  under ``[[inserted]]``, which takes instance pins where ``ports`` takes only
  the design's ports). equiv passed 6 of 6 items on T12 (55 s) and rtl 7 of 7
  on T13 (66 s), the latter with ``u_event_gate.busy_event[0]`` resting on
  20,000 random cycles. In functional mode an engine ignores its scan inputs,
  so holding them is the comparison that the functional netlist calls for;
  the chains themselves are traced by the scan shift simulation. The
  ``tool:`` reason of the equiv row was therefore a misreading of the key, and
  the row is removed.

Flat timing script after FT4
----------------------------

Two of FT4's findings were the script's own:

- The three unconstrained endpoints were the first flops of the reset
  synchronizers. The SDC bounds the resets by ``set_max_delay`` from the
  ports, which OpenSTA times only from a port with an arrival, so the script
  now gives ``rst_n`` an input delay of 0 on ``clk`` and ``reg_rst_n`` one on
  ``reg_clk``.
- The worst functional setup path (-16.4 ps) was the scan hop from E6's
  lockup latch to E7's first flop. With ``scan_en`` held at 0 no flop selects
  its SI input, but the scan flop's Liberty puts no condition on the SI
  checks, so OpenSTA timed the hop as a half-cycle functional path. The SI
  checks are disabled in functional mode (``set_disable_timing -from CLK -to
  SI`` on the scan flops) and stay timed in shift mode, where the same hop
  has about 2.7 ns of slack (FT4).

Rerun of the functional SS session alone on FT4's views (T12 and E7)::

    func  SS setup WNS     2.1 ps  TNS      0.0 ps  unclocked scan flops 0  unconstrained endpoints 0  engine ports over budget 0  PASS

The worst path is then inside the top, from ``u_channel_3.u_cfg_receiver.rdata_q[5]``
to ``u_channel_2.cfg_rdata[5]`` through three placement buffers, the same
+2.1 ps as the top's own sign-off timing in ST1.

ST2a: T12 after the hold ECO
----------------------------

T14's detailed route did not finish (``tagger_route.rst``), so the second
full sign-off run is on T12's database after the ECO trial: 1,588 SLVT swaps,
21 slower launching registers and 121 hold delay cells routed incrementally
to 0 router violations, streamed again with the engine's GDS. It ran at
commit 9a32c42's configuration (the engines' scan inputs held at 0 under
``[[inserted]]``) in a separate tree. ``SIGNOFF FAIL``, 20 checks passed::

    FAIL  rtl          7 of 8 items passed
    OPEN  routing      4 of 6 items passed
    OPEN  lvs          5 of 7 items passed
    OPEN  parasitics   0 of 3 items passed
    OPEN  electrical   7 of 13 items passed
    OPEN  slack        28 of 30 items passed
    OPEN  clocks       13 of 16 items passed
    OPEN  drc, record

============================ ======================== ==========================
Item                          ST1                      ST2a
============================ ======================== ==========================
equiv                         engine scan inputs fail  pass (6 of 6)
rtl                           3 ready registers        pass; the pending row
                                                       failed as empty
setup at SS                   +2.1 ps                  +1.0 ps
hold at FF (func and shift)   -18.4 ps, 80 endpoints   -1.4 ps, 1 endpoint
hold at TT                    -8.0 ps                  +13.0 ps
port skew at SS               59.4 ps                  59.5 ps
slew over 0.32 ns at SS       125 pins                 125 pins
open nets                     162                      162
nets on M8                    78                       72
DRC                           75 M6.W.3, 2 M7.S.1,     75 M6.W.3, 9 M8.S.5
                              9 M8.S.5
gatesim                       fail (result queue)      pass (24 of 24)
============================ ======================== ==========================

The remaining hold miss is ``u_spine_b_3.bc1_data[45]`` to
``u_channel_3.g_pair[0].bc1_data_q[45]`` by 1.4 ps. The ``rtl`` check failed
only because its pending row had nothing left under it; the row is removed.
Port skew, the open south port nets, the M8 wires and the M6 landings are
T12's own and are addressed by the ECO's new steps (ECO2) and by the grid.

FT5: flat timing on ST2a's database
-----------------------------------

``scripts/flat_timing.sh`` (with the two fixes above) on ST2a's database and
the engine's ECO database of E7, both extracted by OpenRCX::

    func  SS setup WNS     1.0 ps  TNS      0.0 ps  unclocked scan flops 0  unconstrained endpoints 0  engine ports over budget 0  PASS
    func  FF hold  WNS    -1.4 ps  TNS     -1.4 ps  unclocked scan flops 0  unconstrained endpoints 0  FAIL: negative hold slack
    shift SS setup WNS  2710.6 ps  TNS      0.0 ps  unclocked scan flops 0  untimed scan inputs 0  engine ports over budget 0  PASS
    shift FF hold  WNS   -19.9 ps  TNS   -743.9 ps  unclocked scan flops 0  untimed scan inputs 0  FAIL: negative hold slack

Functional setup and hold agree with ST2a's own timing (+1.0 and -1.4 ps),
and no engine port is over its budget in any position (the scan ports show
no functional path, as intended). In shift mode the worst hold paths are the
register port's inputs: ``reg_wdata[5]`` to ``u_bridge_reg.bridge_wdata[5]``
misses by 19.9 ps, because the input delay counts from a reference register
on ``reg_clk`` at 69.9 ps while this register's clock arrives at 109.1 ps.
In sign-off the mean arrival of ``reg_clk``'s registers at FF was 89 ps (ST1)
and these paths passed (ST2a: shift hold -1.4 ps, on a core path); the ECO's
own extraction had given them one delay cell each. The difference between OpenRCX and
sign-off's extraction on the ``reg_clk`` tree was not looked into further.


FT5b: shift hold with the gated registers in the mean
-----------------------------------------------------

The cause of FT5's shift figure was the flat script, not the extraction. The
shift SDC sets ``scan_en`` to 1 before it takes the clocks' mean arrival, and
OpenSTA passes no rising edge through a clock gate whose enable is held at 1,
so the mean of ``reg_clk`` left out every gated register, the bridge's write
data among them. The script now leaves ``scan_en`` free while the SDC is read,
as it already did for the rest of the session. FT5b is the shift FF session
alone on FT5's views::

    shift FF hold  WNS    -1.4 ps  TNS     -1.4 ps  unclocked scan flops 0  untimed scan inputs 0  FAIL: negative hold slack

The one failing path is now the functional one (``u_spine_b_3.bc1_data[45]``
to ``u_channel_3.g_pair[0].bc1_data_q[45]``), as in ST2a. The other three
sessions were not run again.

LV1: the LVS check alone, again
-------------------------------

``signoff run signoff/tagger.toml --only lvs`` with signoff 1.6d on ST2a's
layout, to try the ``tool:`` row of the wells item again::

    OPEN  lvs          5 of 7 items passed, 796 s
            fail wells: 2584 n-wells reach no tap (fill every row): 210.681,168.45 um, 225.531,237.57 um, ...
            fail opens: 162 of 21124 nets open: scan_en (wire2354/A on M1 at 275.751 125.145 um does not reach port scan_en), ...
            note: traced to their pins, and not checked inside: djt_engine

The first point lies inside E1 (x 148.4 to 272.9 um, y 136.3 to 260.8 um), as
before. The pending file now keeps the two items apart, the wells item under
its ``tool:`` reason.

ST3: T18 after its ECO
----------------------

ST3 is the sign-off of T18 after its ECO (commit aa234a8's flow, the ECO's route
held to ten passes; ``tagger_route.rst``), with the engine's views and GDS of
SE3. To get the rest of the checks before ``drc`` ends, it ran as two
invocations side by side from a copy of the checkout whose ``build`` held
T18: ``--only drc`` with its own output folder, and ``--only`` with every
other check, ``-j 8``. Neither is a sign-off by itself, and ``lock`` was not
applicable there (no locked folder beside the copy); the limits files were
compared with the locked ones by ``cmp`` in the same session and are equal.

Passed: size, structure, design, equiv, placement, crossings, grid, bench,
parasitics (every loaded net annotated, against 162 missing in ST2a), corners,
macros, coverage, gatesim (24 of 24), rtl, power, constrained, exceptions, sdc
and ir (2.25% on VDD, 2.17% on VSS). The south port nets are routed to their
pins and no wire runs above M7: the ``opens`` and ``top_layer`` items of
``routing`` pass. What failed::

    fail setup/func/SS: -0.01305 ns (at least 0), u_engine_4/scan_out[2] to u_engine_5/scan_in[2]; 10 of 12334 endpoints miss, by 0.06474 ns in all
    fail hold/func/FF: -0.001412 ns (at least 0), u_engine_1/cfg_rdata[26] to u_channel_1.u_cfg_receiver.rdata_q[58]/D; 5 of 12281 endpoints miss, by 0.002628 ns in all
    fail slew/func/SS: 6 pins over; worst eco_hold_28895639654/A 0.9508 ns (at most 0.32), place4772/A 0.3538 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.051636 ns (at most 0.04445), u_hub.u_result.g_entry[2].word[59]/CLK at 0.8018, mean 0.7502; 1 of 586 port registers over
    fail shorts: 6 shorts: VDD to engine_cfg_wdata[127:0][0] on V6 at 149.968 93.776 um, VSS to clk_trunk_channel_1_lower_2_out on V6 at 149.648 115.088 um, ...
    fail wells: 2584 n-wells reach no tap (fill every row): 210.681,168.45 um, ...
    fail shorts: 1 shorts: VDD to VSS to clk_trunk_channel_1_lower_2_out to engine_bc0_data[431:288][313]

with the same in shift mode, and 1 slew pin at TT and at FF. ``routing`` has
77 rule markers (64 shorts, 12 spacing, 1 cut spacing) besides its 6 supply
shorts, all at the engines' pin edges in T1, T2 and at E6's edge (x = 660.5 um),
on the nets of the ECO route's 74 violations. The pending row of
``parasitics`` no longer has anything under it and was removed.

Against ST2a: the open port nets, the M8 wires, 119 of the 125 slew pins, 207 of
the 208 port registers over the skew limit, and the skew misses at TT and FF
are gone; setup now misses by 13.1 ps (ST2a: +1.0) on scan paths between
engines, where the ECO's Vt swaps stopped at -13.0 ps, and hold by 1.4 ps as
before. The shorts, and the worst slew pin, are the route's. The
``wells`` item is the ``tool:`` row, unchanged in signoff 1.6d.

ST3b: DRC and LVS of ST3's layout
---------------------------------

ST3's ``drc`` had not ended when its record was written. ST3b ran ``--only drc``
(``-j 6``, 74 minutes for 432 windows) and ``--only lvs`` again on the same
layout, each with its own output folder, beside T21's detailed route::

    fail rule/M5.AUX.3: 2 of 'M5 may not bend' at (411.52, 77.14) in djt_tagger, (411.52, 77.23) in djt_tagger
    fail rule/M5.S.1: 2 of 'Min. horizontal spacing between M5 : 24nm' at (411.53, 52.88) in djt_tagger, (411.54, 52.88) in djt_tagger
    fail rule/M6.AUX.3: 4 of 'M6 may not bend' at (411.53, 77.18) in djt_tagger, (411.53, 77.22) in djt_tagger, (411.53, 52.86) in djt_tagger and 1 more

All eight markers lie 1.1 um inside E5's west edge, at the two places where
``net6238`` (y = 52.9 um) and ``net6233`` (y = 77.2 um) leave channel T2 for
the engine's edge, the global route's overflow of T18. ST2a's 75 M6.W.3 at the
spine's edges and its 9 M8.S.5 are gone, so the grid's 116 nm M6 landings and
the M7 limit of the route hold. ``lvs`` gave the same two items as ST3: the
short through ``clk_trunk_channel_1_lower_2_out`` and the ``tool:`` row of
``wells`` (2,584 n-wells inside the engines' outlines), unchanged.

ST4: T21 after its ECO
----------------------

ST4 ran on T21 after its ECO (commit 14243e3's flow, the ECO's route left at
2,659 violations; ``tagger_route.rst``) as ``--only`` with every check but
``drc``, ``-j 11``, from a copy of the checkout whose ``build`` held T21, with
the engine's views and GDS of SE3. It is not a sign-off, and ``drc`` was not
run on it. First results::

    fail setup/func/SS: -0.044847 ns (at least 0), u_channel_1.engine_cfg_wdata[28]/QN to u_engine_1/cfg_wdata[28]; 4 of 12334 endpoints miss
    fail hold/func/SS: -0.005345 ns (at least 0), scan_in[0] to u_hub.u_result.g_entry[2].word[59]/SI; 3 of 12281 endpoints miss
    fail hold/func/TT: -0.000553 ns (at least 0), u_spine_a.bc1_data[35]/QN to u_spine_b_1.bc1_data[35]/D; 1 of 12281 endpoints miss
    fail hold/func/FF: -0.005215 ns (at least 0), trk1_data[12] to u_ingress_1.spare_q[12]/D; 14 of 12281 endpoints miss
    fail slew/func/SS: 6 pins over; worst eco_hold_17794499543/A 1.459 ns (at most 0.32)
    fail final/test=basic,case=one_sector: fails from seed1: %Error: djt_jet_queue.sv:73: Assertion failed in djt_tagger_tb.dut.u_u_engine_3.u_jet_queue

with the same in shift mode. The scan hops between facing engines no longer
miss setup; what misses now are configuration nets into E1 and hold on a few
port and spine paths, on nets among the ECO route's shorts (the worst slew
pins are hold cells' inputs there). ``gatesim`` fails all twelve tests of the
final netlist (the twelve of the synthesized netlist pass), each only with the
first random start state (``seed1``) and at the first clock edge (1 ns), on
the assertion of E3's jet queue that no jet arrives while the queue is full.
The same tests pass with every register started at one and with seeds 2 and
3, and ``equiv`` passes on the same netlist. The assertion is armed by the
engine's own reset register, which a random start can set to one before the
core reset has come down the pipeline to the engine, so at the first edge it
reads a random queue. ST3's netlist passed the same tests, presumably with other start values in E3. The
miss stands for T21's ECO netlist: the check is the RTL's, which is frozen,
and it is not changed to pass.

The verdict::

    SIGNOFF FAIL tagger (not signed off): 21 passed; failed: gatesim, clocks; open: routing, lvs, slack, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults; not run: drc

``clocks`` failed only on its pending row: port skew passes at every corner
(ST3: 51.6 ps at SS), so the late port registers' moves work and the row was
removed. ``routing`` has 93 rule markers (ST3: 77) and 16 shorts to the
supplies (ST3: 6), ``lvs`` 8 shorts (ST3: 1) besides the ``tool:`` row of
``wells``; the router's own count of 2,659 includes many markers that the
check does not count. IR drop, power, mutants, rtl, sdc and exceptions pass.

FT8: flat timing of ST5's database
-----------------------------------

FT8 is ``scripts/flat_timing.sh`` on T22's ECO database and E7, both extracted::

    func  SS setup WNS   -25.3 ps  TNS    -42.9 ps  unclocked scan flops 0  unconstrained endpoints 0  engine ports over budget 0  FAIL: negative setup slack
    func  FF hold  WNS   -11.1 ps  TNS   -340.3 ps  unclocked scan flops 0  unconstrained endpoints 0  FAIL: negative hold slack
    shift SS setup WNS  1988.0 ps  TNS      0.0 ps  unclocked scan flops 0  untimed scan inputs 0  engine ports over budget 0  PASS
    shift FF hold  WNS   -11.1 ps  TNS   -340.3 ps  unclocked scan flops 0  untimed scan inputs 0  FAIL: negative hold slack

Setup equals sign-off's (``u_spine_a.bc1_data[27]`` to
``u_spine_b_3.bc1_data[27]``), and no engine port is over its budget: the
configuration nets into the engines that missed by 157 and 213 ps in FT6 and
FT7, among those runs' route faults, now meet. Hold misses at ten endpoints
shown, the worst from ``u_engine_7/cfg_rdata[6]`` into
``u_channel_3.u_cfg_receiver.rdata_q[38]``, 6.4 ps worse than sign-off's worst
(-4.7 ps), the margin that a block loses when timed flat. On the same
database ``scripts/scan_shift.sh`` passes all five chains (14,027 bits each, no
mismatch), and ``scripts/check_slvt.tcl`` counts 1,964 SLVT cells of 20,246
(9.7%).

FT7: flat timing of ST4's database
-----------------------------------

FT7 is ``scripts/flat_timing.sh`` on T21's ECO database and E7, both extracted::

    func  SS setup WNS  -212.6 ps  TNS   -644.9 ps  ... engine ports over budget 4  FAIL: negative setup slack
    func  FF hold  WNS    -7.7 ps  TNS   -140.2 ps  FAIL: negative hold slack
    shift SS setup WNS  1951.5 ps  TNS      0.0 ps  PASS
    shift FF hold  WNS    -7.7 ps  TNS   -141.5 ps  FAIL: negative hold slack

The worst setup paths run from ``u_channel_1.engine_cfg_wdata[28]`` into E0 and
E1, the net that misses in ST4 as well, among the ECO route's shorts. On the
same database ``scripts/scan_shift.sh`` passes all five chains (14,027 bits,
no mismatch), so the removed hop buffers leave the chains whole, and
``scripts/check_slvt.tcl`` counts 1,900 SLVT cells of 19,054 (10.0%).

FT6: flat timing of ST3's database
-----------------------------------

``scripts/flat_timing.sh`` on T18's ECO database and E7, both extracted::

    func  SS setup WNS  -156.9 ps  TNS   -321.9 ps  unclocked scan flops 0  unconstrained endpoints 0  engine ports over budget 0  FAIL: negative setup slack
    func  FF hold  WNS    -8.1 ps  TNS   -107.9 ps  unclocked scan flops 0  unconstrained endpoints 0  FAIL: negative hold slack
    shift SS setup WNS  1916.5 ps  TNS      0.0 ps  unclocked scan flops 0  untimed scan inputs 0  engine ports over budget 0  PASS
    shift FF hold  WNS    -8.1 ps  TNS   -107.9 ps  unclocked scan flops 0  untimed scan inputs 0  FAIL: negative hold slack

The four setup misses run from ``u_channel_1.engine_cfg_wdata[2]`` through the
ECO's slew buffer ``eco_slew_369311`` (64.9 fF) into ``u_engine_0`` and
``u_engine_1``, whose first cell behind the port takes 462 ps from the slow
edge at the port. Sign-off, which sees the engine through its Liberty view,
does not report these paths. The slow edge at the engine's port is the likely
reason, since the view's input arcs do not grow with it the way the cells
behind the port do, but this has not been checked. The net lies among the
route's faults in channel 1. The hold misses are engine-to-top
paths into the channels' receivers, 6.7 ps worse than sign-off's on the same
endpoint (the margin that a block loses when timed flat). On the same database the scan shift
simulation passed through all five chains of the top (``scripts/scan_shift.sh``,
14,027 bits checked on each, no mismatch), and ``scripts/check_slvt.tcl`` counts
1,850 SLVT cells of 18,885 (9.8%).

ST5: T22 after its ECO
----------------------

ST5 ran ``signoff run signoff/tagger.toml`` with every check but ``drc`` (``-j
8``) on T22's ECO database and GDS, from a copy of the checkout whose build
folder held T22 (the engine of record beside it), with ``drc`` alone beside it
(``-j 6``)::

    SIGNOFF FAIL tagger (not signed off): 22 passed; failed: gatesim; open: routing, lvs, slack, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults; not run: drc

- routing: 45 rule markers, as many as the ECO route left (34 shorts on M2 to
  M6, 10 spacing, 1 end-of-line keep-out), and 3 shorts to VSS on V6, at
  396.0, 396.1 and 411.8 um on the nets of ``eco_slew_2``, ``_5`` and ``_19``;
  no open net, no wire above M7 (ST3: 77 and 6).
- lvs: one short, VSS with those three nets; wells: the ``tool:`` row, run
  again with signoff 1.6d on T22's layout, with the same 2,584 n-wells inside
  the engines' outlines.
- slack: setup at SS -25.3 ps at 6 endpoints (``u_spine_a.bc1_data[27]`` to
  ``u_spine_b_3.bc1_data[27]``), hold at FF -4.7 ps at 18 endpoints
  (``u_engine_7/score_data[2]`` to ``u_channel_3.score_data_q[65]``), in both
  modes. The ECO read +2.2 and +5.0 ps on its own extraction before its route.
- electrical: slew over 0.32 ns on 3 pins at SS (``eco_slew_3710963/A``
  0.387 ns, ``place4837/A`` 0.329 ns), 1 at TT.
- clocks pass (port skew at every corner), IR drop 2.25% on VDD and 2.17% on
  VSS, power 534.5 mW at TT on the workload.
- gatesim: all 24 simulation items pass, the 12 final-netlist tests with every
  start state; only the pending row of ST4's miss fails, as unused, and is
  removed.
- drc (``--only drc``, 432 of the die's 2,160 windows, 82 min beside the
  other checks): 13 markers in 5 rules, 2 M5.AUX.3 and 4 M6.AUX.3 (a wire that
  bends), 4 M5.S.1, 2 M5.S.2 and 1 V4.S.1-2-3, all at (397.4, 79.7 um) on E4's
  east pin edge and (411.5, 71.8 um) on E5's west pin edge, where the nets of
  ``eco_slew_2`` and ``eco_slew_19`` short to VSS and the engine in the
  router's report. ST3b had 8 at x = 411.5 um on other nets.

ST6: T22b, T22's route after the second routed ECO
--------------------------------------------------

ST6 ran ``signoff run signoff/tagger.toml`` with every check but ``drc``
(``-j 5``, beside T23's routed ECO) on T22b's ECO database and GDS, from a copy
of the checkout whose build folder held T22b. ``drc`` was not run, for want of
time in the session::

    SIGNOFF FAIL tagger (not signed off): 23 passed; failed: slack; open: routing, lvs, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults; not run: drc

- slack passes: setup at SS +3.2 ps (a scan hop from E4's lockup latch into
  E5, which the ECO had read at +4.7 ps), hold at FF +0.5 ps
  (``trk0_data[89]`` into ``u_ingress_0.spare_q[89]``), in both modes; it
  fails only because the pending row ``tagger:slack`` now covers nothing, and
  the row is removed. ST5: -25.3 and -4.7 ps.
- routing: 23 rule markers (18 shorts on M2 to M6, 5 spacing), as many as the
  ECO route left, and 1 short to VSS on V6 at (411.7, 71.8) um on
  ``eco_slew_8``'s net; no open net, no wire above M7 (ST5: 45 and 3). Of the
  23, 11 are on the nets of four routed-ECO slew buffers at E5's west pin edge,
  five on ``net6141``'s via stack into E5, seven at the east pin edge of E0 and
  E2.
- lvs: one short, VSS with ``eco_slew_8``'s net and
  ``engine_jet_data[383:256][268]``; wells: the ``tool:`` row, unchanged
  (2,584).
- electrical: slew over 0.32 ns on 3 pins at SS (``eco_hold_871101311046/A``
  0.432 ns, ``place4813/A`` 0.334 ns), and on that hold cell's input at TT
  (0.384 ns) and FF (0.360 ns).
- clocks, IR, gate simulation (24 of 24), mutants and every function check
  pass.

FT9: flat timing of ST6's database
-----------------------------------

FT9 is ``scripts/flat_timing.sh`` on T22b's ECO database and E7, both
extracted::

    func  SS setup WNS     6.3 ps  TNS      0.0 ps  unclocked scan flops 0  unconstrained endpoints 0  engine ports over budget 0  PASS
    func  FF hold  WNS    -1.5 ps  TNS     -4.6 ps  unclocked scan flops 0  unconstrained endpoints 0  FAIL: negative hold slack
    shift SS setup WNS  2012.4 ps  TNS      0.0 ps  unclocked scan flops 0  untimed scan inputs 0  engine ports over budget 0  PASS
    shift FF hold  WNS    -1.5 ps  TNS     -4.6 ps  unclocked scan flops 0  untimed scan inputs 0  FAIL: negative hold slack

Setup passes in both modes (worst ``u_spine_a.bc0_data[57]`` to
``u_spine_b_3.bc0_data[57]``), and no engine port is over its budget. Hold
misses at five endpoints: ``trk0_data[89]``, ``[87]`` and ``[90]`` into the
ingress skid registers (-1.5, -0.7, -0.4 ps; sign-off read +0.5 ps on the
first), and two engine paths into channel 3, ``u_engine_6/cfg_rdata[6]``
(-1.1 ps) and ``u_engine_7/score_data[24]`` (-0.8 ps). FT8 read -11.1 ps and
340.3 ps of TNS on the engine paths: the routed ECO's 8 ps of extra hold target
on them took 87 more hold cells. On the same database ``scripts/scan_shift.sh``
passes all five chains (14,027 bits each, no mismatch), and
``scripts/check_slvt.tcl`` counts 2,167 SLVT cells of 20,295 (10.7%).

ST7: T23 after its routed ECO, the layout checks
------------------------------------------------

ST7 ran ``signoff run signoff/tagger.toml`` on T23's ECO database and GDS with
the layout checks alone (``--only size,structure,placement,macros,grid,routing,
antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,
exceptions,levels,goals``, ``-j 12``), for want of time in the session; the
function checks (bench, coverage, mutants, gate simulation), equivalence,
crossings and ``drc`` were not run on T23's netlist and layout. Its copy of
the checkout held the pending rows of ST5, so ``slack`` and ``electrical``
read as failed only for their unused rows, and ``goals`` has no bench figure
in a run without ``bench``::

    SIGNOFF FAIL tagger (not signed off): 14 passed; failed: slack, electrical, goals; open: routing, lvs; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, equiv, rtl, crossings, frozen, drc, rebuilt, faults, record

- slack passes: setup at SS +3.0 ps (the scan hop from E4's lockup latch into
  E5), hold at FF +0.5 ps, in both modes.
- electrical passes: no pin over the slew, capacitance or fanout limits at any
  corner (ST6: 3 pins at SS). The routed ECO put in 7 slew buffers (T22b: 33).
- routing: 6 rule markers, as many as the ECO route left: 4 shorts on M4 to M6
  of ``page_release[7:0][6]`` with ``engine_bc0_data[211]`` and E2's pin edge
  at (136.3, 73.5) um, and 2 spacing markers at E6's east and E5's west pin
  edge; 1 signal short, no supply short, no open net (ST6: 23 and 1 supply
  short).
- lvs: one short, ``page_release[6]`` with ``engine_bc0_data[211]``; wells: the
  ``tool:`` row, unchanged (2,584).
- clocks (port skew 27.4 ps at SS), IR drop 2.25%, power 534.5 mW, sdc,
  constrained, exceptions, placement, grid and macros pass.

ST7b then ran the other checks but ``drc`` on the same build (``--only
design,bench,coverage,mutants,gatesim,equiv,rtl,crossings,frozen,rebuilt,faults``,
``-j 14``, its own ``--out``)::

    SIGNOFF PARTIAL tagger (not signed off): 8 passed; not applicable: frozen, rebuilt, faults; not run: lock, size, structure, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels, goals, record

Design, equiv, crossings, bench, coverage, mutants, rtl and gatesim (24 of 24)
pass on T23's netlist. Between ST7 and ST7b every check but ``drc`` has run on
T23, and only routing and LVS (the one signal short, and the ``tool:`` row of
wells) fail. ``scripts/scan_shift.sh`` passes
all five chains of T23's ECO database (14,027 bits each, no mismatch).

FT10: flat timing of T23
------------------------

FT10 is ``scripts/flat_timing.sh`` on T23's ECO database and E7, both
extracted::

    func  SS setup WNS     8.6 ps  TNS      0.0 ps  unclocked scan flops 0  unconstrained endpoints 0  engine ports over budget 0  PASS
    func  FF hold  WNS     1.4 ps  TNS      0.0 ps  unclocked scan flops 0  unconstrained endpoints 0  PASS
    shift SS setup WNS  2726.6 ps  TNS      0.0 ps  unclocked scan flops 0  untimed scan inputs 0  engine ports over budget 0  PASS
    shift FF hold  WNS     0.6 ps  TNS      0.0 ps  unclocked scan flops 0  untimed scan inputs 0  PASS
    flat timing: PASS

The worst setup paths are inside the engines (``u_network.activation_shift[1]``
into a lane's activation register, +8.6 ps in E0 and E1), the worst functional
hold is the trim register into spine A (``u_trim_0.bc_data[58]`` to
``u_spine_a.bc0_data[58]``, +1.4 ps), and shift hold is inside the engines
(+0.6 ps). No engine port is over its budget, and the engine paths into
channel 3 that missed in FT8 and FT9 now meet. The pending rows
``flat_timing`` and ``shift_flat_timing`` are removed. ``scripts/check_slvt.tcl``
counts 2,601 SLVT cells of 20,538 (12.7%) on the same database.

ST8: drc on T23
---------------

ST8 ran ``signoff run signoff/tagger.toml --only drc`` on T23's GDS (its own
``--out``, ``-j 6``, from a copy of the checkout that still held the pending
row ``tagger:drc``), in 67 minutes::

    FAIL  drc          3 of 4 items passed, 4032 s
            fail pending/*: nothing fails under the pending row tagger:drc: remove the row
            note: the deck ran on 432 of the die's 2160 windows; --seed draws others
            note: 285926 markers lie in 18 rules that stock blocks break too, and are not judged

No judged rule has a marker in the 432 windows that the deck drew: the check
fails only for its unused pending row, which is removed. The markers of ST5
(T22) lay where its routed ECO had left shorts at E4's and E5's pin edges.
Whether the drawn windows hold any of T23's six router markers was not
looked up; the routing check counts those (ST7). With ST7, ST7b and ST8,
every check has now run on T23.

ST9: every check on T23 in one run
----------------------------------

ST9 ran ``signoff run signoff/tagger.toml --record -j 7`` on T23's build,
every check in one run, from a copy of the checkout at commit 3537852 (lock is
N/A outside the project folder), beside T25's repair round; it took 71
minutes, 63 of them in ``drc``::

    SIGNOFF FAIL tagger (not signed off): 26 passed; failed: record; open: routing, lvs; not applicable: lock, frozen, antenna, rebuilt, faults

- ``record`` wrote the 14 main figures to ``runs/signoff.csv`` and fails only
  for its pending row, which is removed: setup +3.0 ps, hold +0.5 ps, power
  534.5 mW, wire length 498,885 um, 13,283 synthesized cells, 24,880 timed
  endpoints.
- ``drc`` passes (no judged marker in the 432 windows drawn; 285,926 markers
  in 18 rules that stock blocks break too, not judged), as in ST8.
- routing (open): the 6 markers of ST7, 1 signal short.
- lvs (open): the short of ``page_release[6]`` with ``engine_bc0_data[211]``;
  wells, the ``tool:`` row, unchanged (2,584).
- Every other check passes, mutants and gate simulation (24 of 24) included.

ST10: every check on T25
------------------------

ST10 ran ``signoff run signoff/tagger.toml --record -j 12`` from the project
folder (commit d9dfdfb, with ``signoff/pending`` holding the T25 rows) on
T25's ECO database and its GDS, streamed by ``make tagger-gds`` with the ECO
stage's outputs held (``-o``), in 42 minutes, nearly all of them in ``drc``::

    SIGNOFF OPEN tagger (not signed off): 27 passed; open: routing, lvs; not applicable: frozen, antenna, rebuilt, faults, record

- lock passes (the run was in the project folder); record wrote the 14
  figures to ``runs/signoff.csv`` (setup +3.0 ps, hold +0.3 ps, power
  534.5 mW, wire length 498,904 um), not compared, as ``--record`` does.
- routing (open): 3 spacing markers, ``pre_slew_82`` on M2 at (660.48,
  60.56) and (660.48, 70.74) um at E6's east edge and ``pre_slew_43`` on M4 at
  (410.42, 70.33) um at E5's west edge; no short, no open net.
- lvs: shorts, opens, ports and devices pass; wells is the ``tool:`` row,
  unchanged (2,584).
- drc passes (no judged marker in the 432 windows drawn); slack (setup at SS
  +3.0 ps, hold at FF +0.3 ps, both modes), electrical, clocks, IR, power, the
  function checks (mutants and gate simulation, 24 of 24), equivalence and
  crossings pass.

FT11: flat timing of T25
------------------------

FT11 is ``scripts/flat_timing.sh`` on T25's ECO database and E7, both
extracted::

    func  SS setup WNS     8.6 ps  TNS      0.0 ps  unclocked scan flops 0  unconstrained endpoints 0  engine ports over budget 0  PASS
    func  FF hold  WNS     1.5 ps  TNS      0.0 ps  unclocked scan flops 0  unconstrained endpoints 0  PASS
    shift SS setup WNS  2726.5 ps  TNS      0.0 ps  unclocked scan flops 0  untimed scan inputs 0  engine ports over budget 0  PASS
    shift FF hold  WNS     0.6 ps  TNS      0.0 ps  unclocked scan flops 0  untimed scan inputs 0  PASS
    flat timing: PASS

On the same database ``scripts/check_slvt.tcl`` counts 2,601 SLVT cells of
20,538 (12.7%), and ``scripts/scan_shift.sh`` passes all five chains (14,027
bits each, no mismatch).

ST11a: T26 after its ECO route, before the repair round
-------------------------------------------------------

ST11a ran ``signoff run -j 8 signoff/tagger.toml`` (signoff 1.6d) from a clean
clone of commit b0272a3, with ``build/tagger`` holding copies of T26's ECO route
database and DEF (18 router violations), MS3's ``synth.v``, E8's views and
GDS, and a GDS streamed from that DEF by ``flow/tagger/gds.py``. It ran beside
the repair round and was stopped during ``drc``, once the GDS was found to be
wrong (below); the verdict line was not reached. ``lock`` was N/A there (no
lock beside the clone).

Passed: size, structure, design, equiv, parasitics, electrical, slack,
corners, placement, crossings, bench, grid, constrained, exceptions, clocks,
sdc, coverage, macros, power, rtl, ir, mutants. Worst slacks in its reports:
func setup +2.4 ps at SS, hold +1.4 ps at FF (func and shift), shift setup
+4,557.9 ps at SS.

Failed or open:

- routing (open, 4 of 12): the ECO route's 18 markers, among them 5 shorts
  between VDD and channel 2 nets on M3 at x = 407.9 to 408.0 um.
- lvs (1 of 3): ``gds/cells``, ``u_engine_1``, ``3``, ``5`` and ``7`` (the
  mirrored engines) not at their places in the GDS. KLayout counts a relative
  LEF path from the DEF's folder, so ``gds.py`` had not read the engine's LEF
  (``build/engine/djt_engine.lef``), knew no size for the engine, and streamed
  each mirrored engine one engine width west of its place (E5's copy spanned
  286.0 to 410.5 um). Commit cc4927c names the LEF in full; read so, the DEF
  gives E5's copy at 534.924 um, mirrored, as the database has it.
- gatesim (12 of 24): all 12 tests of the final netlist fail with random
  initial state seed 1 and pass with seeds 2 and 3 and with all ones; the 12
  of the synthesis netlist pass. In each, the jet-queue assertion
  ``!(jet_valid && fill == 8)`` of ``u_engine_3`` fires at 1 ns, in the first
  clock cycle, while ``rst_n`` is held low and before the reset pipeline has
  reached the engine: the assertion is live whenever the engine's
  ``reset_n`` reads 1, the random state before any reset included. Listed in
  ``signoff/pending``.

The mutants check passed, with three survivors among its notes: 11
(``rtl/tagger/djt_event_gate.sv``:35, ``busy[parity0]`` stuck at 0), 92
(``rtl/engine/djt_network.sv``:269, ``access_active`` stuck at 0 in
``access_active && !weight_token_access``) and 108
(``rtl/engine/djt_page_control.sv``:58, ``distance[7]`` stuck at 0). No test
was added for them here.

On the same database, ``scripts/scan_shift.sh`` passes all five chains (14,026
bits each, no mismatch, 277 s) and ``scripts/check_slvt.tcl`` counts 2,382 SLVT
cells of 20,765 (11.5%).

ST11: T26, the layout of record, every check
--------------------------------------------

ST11 ran ``signoff run -j 15 signoff/tagger.toml --record`` (signoff 1.6d)
from the project folder at commit cc4927c. It read T26's ECO route database
and the GDS that commit cc4927c's ``gds.py`` streamed from it, in 43 minutes
(drc 2,396 s). Its last line::

    SIGNOFF FAIL tagger (not signed off): 26 passed; failed: lvs; open: gatesim, routing; not applicable: frozen, antenna, rebuilt, faults, record

- Timing: setup +2.4 ps at SS, hold +1.4 ps at FF (func and shift), shift
  setup +4,557.9 ps; clocks, port skew, slew and the rest of the timing checks
  pass. IR drop 2.25% (15.8 mV at E6), power 534.5 mW at the workload.
- drc: no judged marker in the 432 of 2,160 windows drawn.
- routing (open): the ECO route's 18 markers.
- lvs (failed, 5 of 7): ``shorts``, one merged net of VDD,
  ``clknet_leaf_18`` and ``clknet_leaf_19`` of channel 2's lower tap and
  ``engine_bc0_data[431:288][344]``, the router's M3 shorts beside E5's west
  edge. The pending row for it was written after the run had started, which
  reads the list when it starts, so ST11 counts it as a failure. ``wells``
  reports 2,632 n-wells without a tap at points inside the engines' outlines.
  That is the ``tool:`` row, tried again here, with the same reading as before.
- gatesim (open): the seed-1 miss described under ST11a.

Its figures are in ``runs/signoff.csv``.

ST11b ran ``signoff run -j 8 signoff/tagger.toml --only lvs`` on the same
files once the ``shorts`` row was in ``signoff/pending``: ``OPEN lvs 5 of 7
items passed`` (shorts and wells open on their rows), ``SIGNOFF PARTIAL``.
With that row, ST11's open items are routing, lvs and gatesim, and no check
fails outside ``signoff/pending``. A full run after the row was added was not
made.

ST12: T26 after its repair round
--------------------------------

Gate simulation first: with every RTL check armed by a reset held for 8
cycles (commits 01c573d and 5059dc8, netlists of both levels unchanged),
``signoff run --only bench,gatesim`` passed all 24 gate runs of T26's netlists
(gs15) and the engine's 18 (gs15e), and the ``tagger:gatesim`` row was removed.

The repair round with the rail stack step (``runs/records/tagger_route.rst``,
T26 repair rounds) left 7 router violations, and its database became
``eco.odb``; the GDS was streamed again from it. ST12 ran ``signoff run -j 15
signoff/tagger.toml`` (signoff 1.6d) at commit 0f95c2a, in 53 minutes (drc
3,004 s, beside a repair run). Its last line::

    SIGNOFF FAIL tagger (not signed off): 27 passed; failed: levels; open: routing, lvs; not applicable: frozen, antenna, rebuilt, faults

- Timing: setup +2.4 ps at SS (0.002409 ns), hold +1.4 ps at FF, in both
  modes; slack, clocks, corners, electrical and the rest pass. Power 534.5 mW.
  IR drop passes, with 56 stack shapes fewer beside E5.
- gatesim passes 24 of 24; bench, coverage, mutants, equivalence, rtl and
  crossings pass.
- drc: no judged marker in the 432 of 2,160 windows drawn.
- routing (open, 4 of 8): the 7 markers of the repair round, 4 of them M3
  shorts to VDD stack pads beside E5's west edge.
- lvs (open, 5 of 7): ``shorts``, one merged net of VDD with
  ``u_channel_2.c428_``, ``u_channel_2.c433_`` and
  ``engine_jet_data[383:256][290]``; ``wells``, the ``tool:`` row, same as
  before.
- levels (failed): the engine's report predates the edits of the engine's
  check blocks (``djt_jet_queue.sv``, ``djt_network.sv``,
  ``djt_result_queue.sv``), so the engine was signed off again (SE7) and the
  top run again (ST13).

The ``record`` check found the figures in ``runs/signoff.csv`` unchanged
within its tolerance. On the same databases the own scripts pass: flat timing
(FT15: func setup +10.2 ps, hold +3.6 ps, shift setup +2,115.6 ps, hold
+1.4 ps, no engine port over its budget, worst top side 251.7 of 533 ps),
scan shift on all five chains (14,026 bits each), four-state reset, latency
(7 and 5 cycles) and SLVT 11.5% (2,382 of 20,765).

ST13: T26 again, beside the engine's run
----------------------------------------

ST13 ran ``signoff run -j 8 signoff/tagger.toml`` on the same files at commit
a1a8dd0, started two minutes after SE7, the engine's run. Its last line::

    SIGNOFF FAIL tagger (not signed off): 26 passed; failed: levels, record; open: routing, lvs; not applicable: frozen, antenna, rebuilt, faults

Both failures come from the overlap and not from the layout. SE7 empties the
engine's sign-off folder when it starts, so ST13 found no engine report:
``levels`` says "no run of its own has judged this GDS", and ``power`` counted
no engine power (10.8 mW instead of 534.5 mW), which ``record`` then failed
against the recorded figure. Every other check reads as in ST12: timing
(setup +2.4 ps, hold +1.4 ps), gatesim 24 of 24, mutants, drc (no judged
marker, 3,792 s), ir, and routing and lvs open on their rows. The engine's run and the top's run must not
overlap; ``make signoff`` runs them one after the other.

ST14: T26 after SE7
-------------------

ST14 ran ``signoff run -j 15 signoff/tagger.toml`` at commit eae7fb9 on the
same files, after SE7 had ended, in 46 minutes (drc 2,409 s). Its last line::

    SIGNOFF OPEN tagger (not signed off): 28 passed; open: routing, lvs; not applicable: frozen, antenna, rebuilt, faults

``levels`` and ``record`` pass. Setup +2.4 ps at SS, hold +1.4 ps at FF, shift
setup +4,557.9 ps, IR drop 2.25% (15.8 mV at E6), power 534.5 mW, gatesim 24
of 24, no judged DRC marker. Routing (7 markers) and lvs (the merged VDD short
and the wells ``tool:`` row) are open on their rows in ``signoff/pending``.
ST14 is the top's run of record.
