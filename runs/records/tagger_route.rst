Tagger scan, clock tree and first global route
==============================================

T3 took the top from placement through scan stitching, the clock tree and hold
repair, and then into global route, on the engine views of E6 (before the
engine's lockup latches and its new grid). T4 repeated the stages up to hold
repair on the views of E7.

Scan
----

The stitch step runs after global placement. Chains 0 to 3 each pass through
the same chain of all eight engines, in the order E1, E0, E2, E3, E4, E5, E6,
E7, which keeps the longest hop between engines to 406 um. Then they run
through about 1,207 of the top's own ``clk`` flops by location and end on a hub
flop about 146 um from their output pin. Chain 4 holds the 93 ``reg_clk``
flops. No chain ends on the first stage of a synchronizer. The floorplan check
traces the chains, and fails on a scratch copy in which ``scan_out[0]`` was
moved to a synchronizer's first flop (chain 0 open, chain 3 with two
successors, one flop on no chain).

``scripts/scan_shift.sh`` shifted a pattern through every chain of the placed
and of the tree database (54,952 flops, 8 lockup latches on each of chains 0
to 3) with no mismatch.

Clock tree
----------

The tree builder's own result was not usable here: with the engines' clock
pins among the sinks it put 25 clock gates on their branch and gave 356 ps of
skew and 654 ps of slew at the engine pins. The flow now builds its own trunk
from the clock pin along the spine, with one tap for each fence and row and
one for each engine pair, hangs leaf trees from the taps, and pads each tap in
three measured rounds so that the top's registers see the engines' clock pin
plus their insertion (202 ps at SS, 129 ps at FF, from the views' clock-tree
path arcs).

============== ======================== ============================= ===========
Corner         Top registers (ps)       Engine pin + insertion (ps)   Difference
============== ======================== ============================= ===========
SS             763 (682 to 834)         705 (681 to 736)              +58
FF             470 (419 to 505)         466 (462 to 473)              +5
============== ======================== ============================= ===========

The two levels are balanced at FF, where hold binds, but the padding buffers
and the wires scale differently, so SS is 58 ps apart. The tree is not good
enough for sign-off: 152 ps of skew among the top's registers at SS, and
200 ps of slew at the registers of channel 1, against the 60 ps that ASAP7
allows at TT. Legalization pushed the taps of T1 to the channel's ends.

From ``build/tagger/reports/*_summary.txt`` (T3):

======================== ============= ========= ================ ===============
Stage                    SS WNS (ps)   FF WNS    Hold SS/FF (ps)  Top cells
======================== ============= ========= ================ ===============
placement, ideal clocks  -26.4         n/a       -22.0            15,044
tree, before repair      -152.8        +119.1    -94.0 / -95.2    15,942
setup repair             -78.8         +129.9    -94.0 / -95.2    15,942
hold repair              -71.0         +119.1    +16.0 / +6.0     19,927
======================== ============= ========= ================ ===============

The worst setup path starts at the port ``scan_in[1]``, which reaches the
scan input of E1 over 325 um without a buffer, because the engine's pin has no
slew limit and repair never buffered it. Hold
repair added 3,985 cells.

T4, on the views of E7, gave after hold repair (``hold_summary.txt``): the
top's registers at 775 ps mean at SS against 739 ps for the engines (98 ps of
skew among the top's registers, 43 ps at FF, where the two levels are 3 ps
apart), hold +19.9 ps at SS and -2.7 ps at FF, and 189 ps of clock slew at the
root of ``reg_clk``. Setup is -440.9 ps at SS and -287 ps at FF on one kind of
path: the scan hop from ``u_engine_7/scan_out[2]`` at the east end to the first
top flop of chain 2 in the west strip, over the whole die with 470 ps slews.
The engine's lockup latch now sends its data half a period after the edge,
and sign-off times scan inputs in ``func`` too, so the top flops that follow
the last engine of a chain must start beside that engine.

Global route
------------

Global route did not converge. After 33 of its 50 extra iterations, each
slower than the last, it was stopped. A diagnostic with one congestion
iteration at the default 25% reserve gave:

====== ======= ======= ======= ====== ======= ====== ========
Layer  M2      M3      M4      M5     M6      M7     Total
====== ======= ======= ======= ====== ======= ====== ========
Over   26,438  19,228  49,412  6,647  33,414  1,621  136,760
====== ======= ======= ======= ====== ======= ====== ========

Three causes were read from the congestion map and the nets:

- About 27,600 of the overflow lies over the engines, which block M1 to M6.
  Nets between two channels of one row are routed straight across the
  engines first, and come from repair buffers that the placement moves off an
  engine into the neighbouring channel rather than onto the spine.
- T1 is overloaded vertically (2,914 below the spine and 1,204 above it). It
  serves four engines and holds channel 1's registers and its hold buffers.
- The spine's worst cut, just east of T1, carries 530 nets where placed
  (``spine_load_placed.txt``) against 304 tracks on M4 and M6 and 199 on M2 at
  25% reserve: 146 broadcast nets into the mouth of T1, 142 nets to the hub,
  101 inside the mouth stage, whose cells spread to both sides of the
  channel, and 81 of channel 1.

Next, in this order: place the buffers that leave an engine on the spine side,
buffer every engine scan input and clock pin beside the pin, keep the mouth
stages to one side of each channel or split channel 1's registers, run
``repair_design`` after the moves, and judge global route again. Whether the
spine needs fewer nets (one broadcast copy passing from mouth to mouth instead
of one copy for each mouth) is decided by that global route.

Not run: detailed route, fill, GDS of the routed top, the top's sign-off run
and the flat timing with extracted parasitics.

Second round
------------

T5 changed the placement and the route settings after reading the causes
above, on the views of E7. Global route overflow, all runs with the layer
reserves of ``route.tcl`` (M2 10%, M3 25%, M4 to M7 5%) and, except R0, one
congestion iteration:

===== =================================================== ======= ====== ====== ===== ====== ===== ========
Run   Database and change                                 M2      M3     M4     M5    M6     M7    Total
===== =================================================== ======= ====== ====== ===== ====== ===== ========
R0    T3's tree database                                  28,938  11,470 53,552 6,513 26,734 1,347 128,554
R1    the same, M8 given to the router at zero capacity   28,780  774    51,245 654   28,012 553   110,018
P1    scan tour, buffers moved to the spine side, mouth   588     505    684    278   2,657  673   5,385
      stages west of their channels
P2    P1 and one tie cell for each engine                 109     593    267    255   2,217  479   3,920
C1    P2 after the tree and hold repair                   87      182    175    554   3,317  368   4,683
C4    mouth stages on the side away from the hub, south   51      603    129    424   1,943  351   3,501
      pins three M7 tracks apart, tree and hold repair
===== =================================================== ======= ====== ====== ===== ====== ===== ========

What each change addressed:

- With M7 as the top layer the global router kept only 506,889 of M7's
  1,832,413 resources over the engines; with M8 in its range at zero capacity
  it kept 1,445,660, and the vertical overflow on M3, M5 and M7 fell from
  about 20,000 to about 2,000. The route stage fails if any net gets an M8
  guide, and detailed routing stays on M2 to M7.
- Buffers moved off an engine now go to the spine side, and
  ``repair_design`` runs after the moves.
- One tie cell fed ``sector_id`` of every engine along the whole spine (1,317
  overflow entries over the engines); each engine now has its own.
- Chains 0 to 3 follow a tour (hub, mouth 1, spine A, strip, E0, E1, channel 1
  above the spine, E3, E2, channel 1 below, E4, E5, channel 2, mouth 2, E6,
  E7, channel 3, mouth 3) with a repeater every 80 um, so the longest hop after
  an engine's scan output is 71.4 um; the floorplan check holds it to 80 um.

After the tree and hold repair (C4): setup -4.1 ps at SS (``trk1_data[15]`` to
the ingress skid), hold +28.9 ps at SS and +0.9 ps at FF, skew among the top's
registers 89.9 ps at SS and 42.1 ps at FF, the top 25.9 ps (SS) and -2.8 ps
(FF) from the engines' pin plus insertion, and a clock slew of 216 ps at the
root of ``reg_clk`` (the clock ports sit over E4 and drive about 130 um of M7
before the first buffer). The spine's worst cut at global route carries 606
nets between T2 and T3, where M4 is just over capacity.

Still open: the remaining overflow (port nets jogging along the south edge,
about 1,170; T1 below the spine, 1,078), the unexplained use of M7 over the
engines, the clock slew at both roots, and detailed routing. One placement
with the same inputs failed legalization (DPL-0036 on four repeaters) after
the sideways moves; the stage passed on every other run.

Third round
-----------

The runs of this round start from the causes left open by T5: the south
port nets jogging along the south edge, T1 below the spine, and the clock
slew at the roots. All of them use the views of E7 and run the top's stages
with four threads. Global route figures are from one congestion iteration
with the layer reserves of ``route.tcl`` (M3 at 25% where noted, else 15%).

===== ============================================================ ======== ======== ======== ======= ========
Run   Database and change                                          Over E4  T1 lower  Other   Total   Setup SS
                                                                   (horiz.) (vert.)                  / hold FF
===== ============================================================ ======== ======== ======== ======= ========
G7    T7a: clock ports on the notch edge, south pins 5 tracks      1,329    1,153    712      3,194   -6.8 /
      apart, M3 at 25%                                                                               +10.8
G8    G7 with M2 to M6 closed to the router over the engines      1,254    1,150    711      3,115
G10   T7b: south pins 9 tracks apart from the hub eastward,      1,202    972      1,196    3,370
      M3 at 25%                                                                                       
G11   T7b with M3 at 15%                                           1,003    686      905      2,594
G12   T7c: the band centred under the hub                          625      869      359      1,853   -42.1 /
                                                                                                      +14.2
G13   T8: scan pins in the middle of the band                      700      718      341      1,759   -20.9 /
                                                                                                      -5.4
G14   G13 with M2 to M6 closed over the engines and the gaps      608      788      352      1,748
      between their backs
===== ============================================================ ======== ======== ======== ======= ========

What the runs showed:

- The global router halves M7 over an engine, because M7 is the layer above
  the engine's obstructions and its via is wide (OpenROAD's transition-layer
  rule), and its track count there came out at about two free tracks in a
  column of 0.57 um. South pins three or five tracks apart filled those
  columns, and their nets went down the engine's outer 1.08 um or the gap
  between two engines' backs on M5 and then along the south edge. Nine
  tracks apart, one pin a column, ``tag_data[40]`` climbs straight on M7.
- With the band running from the hub eastward (G10, G11), every port net
  crossed the spine towards T2 first. Centred under the hub (G12) it spreads
  to both sides; engine overflow fell from 1,003 to 625.
- In G10 and G11, four gcells in the hub under an M7 strap each reported a
  usage of about 200 against a capacity of 7 (807 of the total). They did not
  recur once the band moved.
- M3's reserve of 25% left T1 below the spine 972 short; 15% left 686. The
  rest of T1's overflow lies between 100 and 124 um, where the channel's
  registers gather below the spine and send their nets down to the pin band
  at 44 to 80 um.
- The clock ports on the notch edge took the flow's worst clock slew from 216
  ps at the root of ``reg_clk`` to 101 ps at the input of the first trunk
  repeater towards mouth 1 (SS, estimated wires).

Tried and dropped:

- T6: the registers at the engine pins placed level with their pins and
  locked through global placement. Overlapping locked cells made the placer
  diverge (``[ERROR GPL-0305] RePlAce diverged during gradient descent``).
  Legalized first, they placed, but the balancing buffers of the spine tap of
  channel 1 were then split between the spine and the bottom of T1, 118 um
  apart, and after hold repair setup was -1,073.8 ps and hold -307.7 ps. Why
  the buffers landed there was not found.
- T9: a fence of its own for those registers across each channel's pin band.
  The legalizer stopped with ``[ERROR DPL-0017] cannot place instance``,
  first with the band inside the channel's fence and then with the channel's
  fence cut around it. The same run showed that synthesis merges the two
  pairs' copies of the broadcast registers in channel 1 (211 flops), so that
  one register drives the engines of both rows across the spine.
- Trunk repeaters every 60 um instead of 90 stopped the tree's legalization
  with DPL-0017 on a repair buffer in the spine.
- G15: the global router's CUGR mode (``global_route -use_cugr``) on T8's tree
  database took 27 s against about 7 minutes, but reported a total wire
  overflow of 12,047 on 7,532 nets.

T8 then went to routing with the global route bounded at five congestion
iterations, the remaining overflow left to the detailed router, and M2 to M6
closed to the global router over the engines and their back gaps.

T8 routing
~~~~~~~~~~

T8 is commit ce6f95b. G13 and G14 ran on a first build of it whose
configuration still held an unused variable; the build of record, made after
that line was removed, came out slightly different (20,004 top cells against
19,997, hold +13.7 ps at FF against -5.4 ps, setup -21.1 ps against -20.9 ps
at SS). Why an unused variable changed the placement was not found. Its
global route with five congestion iterations left
1,738 overflow (``groute_summary.txt``), and the flow's timing on that
estimate was -97.0 ps at SS and +4.1 ps at FF. Three attempts at the route
stage stopped before the detailed route:

- The repair after global route, inside the incremental global route, spent
  over 15 minutes in the first pass of ``repair_design`` and was stopped.
  Without it, ``repair_timing`` had not finished its first iteration of 419
  endpoints after 6 minutes and was stopped too. The stage now goes from the
  global route straight to the detailed route; timing is to be closed after
  extraction.
- The detailed router of this OpenROAD refuses its layer options::

      [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

  The stage now sets M2 to M7 with ``set_routing_layers`` before
  ``detailed_route``.

The detailed route of T8 then ran from the saved ``groute.odb`` with the DR
part of the corrected ``route.tcl`` (the same commands, sourced after loading
that database), at eight threads. Its first pass ended with::

    [INFO DRT-0199]   Number of violations = 14549.

The full route stage of the committed script has not been run end to end.

T10: the pairs' registers kept apart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis merged the two copies of the broadcast registers that the RTL
gives channel 1, one for each pair of engines, into one set (211 flops), which
then drove the pins of E0 to E3 in both rows from below the spine. T10 keeps
the flops of ``djt_pair_stage`` from merging (a ``keep`` set after ``proc`` in
``flow/tagger/synth.tcl``): 5,131 top flops instead of 4,920, and every other
input as in T8.

====== ======== ======== ======== ====== ===================
Run    Over E4  T1 lower Other    Total  Setup SS / hold FF
       (horiz.) (vert.)                  after hold repair
====== ======== ======== ======== ====== ===================
G14    608      788      352      1,748  -21.1 / +13.7 (T8)
G16    248      14       109      371    -25.2 / +15.0 (T10)
====== ======== ======== ======== ====== ===================

G16 is T10's tree database with the settings of ``route.tcl`` and one
congestion iteration. T1 below the spine, the largest class of overflow since
T5, is gone; what remains are single tracks over the engines' edges (248) and
the south edge. The floorplan check passes on T10 (every chain traced, 5,131
flops). The route stage of T10, the committed script run end to end, started
at once; the detailed route of T8 was stopped after its third pass
(14,549, 4,778 and 4,390 violations), since it had stopped converging and T10
replaces it.

The route stage of T10 ran the committed ``route.tcl``. Its global route with
five congestion iterations ended at 874 overflow, more than G16's 371 after
one: all of it horizontal, over E3 and E4 near the south edge, on the port
nets (``tag_data``, ``reg_addr``, ``reg_rdata``), which step sideways where
M7 columns over the engines are full. Timing on that estimate was -113.1 ps
at SS and +2.9 ps at FF. The detailed route followed at eight threads.
Its first pass ended with::

    [INFO DRT-0199]   Number of violations = 11097.

against 14,549 after T8's first pass. The second pass was stopped unfinished
when the work was landed, so its outcome is not known.

Fourth round: the south ports, the clock root and the timing ECO
----------------------------------------------------------------

The south port nets
~~~~~~~~~~~~~~~~~~~

The guides of T10's global route show the cause of its overflow. The pin of
``tag_data[36]`` is at x = 254.98 um on the south edge and its output buffer
is straight above it in the spine, yet the route climbs on M7 only to
y = 17 um, steps 16.5 um east on M6 over E3 (capacity 0) and climbs the rest
at x = 271.3 um. The global router counts about a third of M7's tracks over
an engine, and the port nets' columns near the edge came out full, while the
detailed router has every M7 track there.

``route.tcl`` now lifts each south pin to the spine's lower edge for the
global route, at the same x, and puts it back afterwards with one M7 guide
from the pin to the gcell that held the lifted pin. The detailed router then
climbs straight up on M7. Runs on T10's tree database (``cts.odb``):

===== ============================================ ========= =================
Run   Change                                       Overflow  Of it at the south
                                                             edge (horizontal)
===== ============================================ ========= =================
G16   one congestion iteration (as before)         382       262
G17   south pins lifted, one iteration             105       0
G18   south pins lifted, three iterations          29        0
T10   five iterations (route stage as before)      874       all
===== ============================================ ========= =================

What remains after G17 lies in T2 at the engines' pin bands (nets that climb
the channel on M7 step onto E5's M7 over its edge) and in T1 below the spine.
The stage now runs three iterations.

T11 and T12
~~~~~~~~~~~

T11 is commit 737db09 on T10's tree database, the route stage alone. Its
global route left 29 overflow, and the detailed route went::

    [INFO DRT-0199]   Number of violations = 9460.
    [INFO DRT-0199]   Number of violations = 2595.

with no violation left on M6, M7 or M8 (T10's first pass had 91 on M8, 139
min-step and 56 cut spacing on V7, all at the south pins). The rest lie on M2
to M4. Timing on its global route was -105.7 ps at SS; the flow's hold figure
there (-28.0 ps at FF) counts the lifted pins' short wires and is not
meaningful for the port inputs.

The worst clock slew of T10's tree was 109.1 ps at the input of the first
repeater towards mouth 1 (SS, estimated wires). Every branch of the trunk
starts at the root, and the root's net carried the first stretch of all 17
branches, up to 90 um each. T12 (commit 853d1ce) puts the first repeater of
each branch 12 um from the root; the tree's worst estimated slew fell to
48.7 ps, at a padding buffer in T1, with the same skew among the top's
registers (74.9 ps at SS, 40.7 ps at FF). After hold repair, T12 is at
-30.6 ps at SS and +5.9 ps at FF (T10: -25.2 and +15.0). T11 was stopped after
its second pass so that T12 could route with the same eight threads.

T12 detailed route and timing ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T12's global route left 38 overflow (T2 at the engines' pin bands and T1
below the spine), -105.2 ps at SS on its estimate, and a worst clock slew of
64.0 ps at a trunk repeater. The detailed route at eight threads converged
for the first time on this die, in 31 passes and 2 h 49 min for the stage::

    9588 2787 2366 420 194 94 70 52 52 17 16 15 15 8 8 8 5 15 4 4 4 1 1 1 1 1 1 1 1 1 0

The last few tens of violations sat in T2 between E4 and E5 at y = 60 to
80 um, where both engines' pin bands face each other (``route_drc.rpt-5.rpt``:
82 of 94). No net is unrouted.

The new ``eco`` stage extracted the routed top (OpenRCX, one SPEF read at
both corners) and found -238.5 ps at SS and -18.4 ps at FF. It gave SLVT to
1,588 combinational cells on the paths that missed setup, leaving +2.1 ps,
and slowed 8 cells for hold, which stayed at -18.4 ps: every path that misses
hold at FF crosses from one tap's registers to another's and has no cell with
setup slack to spare. Its first run stopped in ``eco_apply.tcl``, where
``swapMaster`` crashed (``sta::equivCellsArcs`` in
``dbStaCbk::inDbInstSwapMasterBefore``) because the SLVT Liberty was not
loaded in that session; the fix loads it, and the swaps of the first run were
applied by the corrected script. The extracted clock slew was 92.7 ps at SS
at ``clk_trunk_channel_3_lower_4/A``, with 99.6 ps of skew among the top's
registers at SS and 95.3 ps at FF, against 74.9 and 40.7 ps estimated after
the tree.

T13
~~~

T13 (commit f6be91c and the flow fixes up to bc71348, built from synthesis
in ``/var/cache`` with the engine views of SE3) takes up ST1's findings:

- The second ``pin_access`` runs after the south pins are back on the edge,
  with the routing layers already set to M2 to M7. The router's own
  ``-bottom_routing_layer`` and ``-top_routing_layer`` options stop the run
  (``DRT-0511 ... is deprecated. Use set_routing_layers command instead``),
  which ended T13's first start.
- The M4 bands along the spine reach M7 through V6 cuts at 84 nm, which gives
  a 116 nm M6 landing in place of the 192 nm one that broke M6.W.3 (checked
  on the grid's vias in a trial of the pdn stage).
- Synthesis keeps the state machines' encoding (``synth -nofsm``), for the
  three ready registers that ST1's ``rtl`` check could not match.
- Clock wires are estimated at 0.020 kohm/um and 0.32 fF/um horizontally and
  0.019 kohm/um and 0.17 fF/um vertically, fitted to T12's extracted clock
  arrivals at 5,046 sinks (FF, signoff's SPEF): with M5's values the
  extracted arrival exceeded the estimate by 18.3 ps on average, with 20.9 ps
  deviation and up to 78 ps at the farthest taps; with these, -1.6 ps and
  9.2 ps, up to 26 ps. The west strip's registers still come about 20 ps
  earlier than estimated and the east end's engines about 25 ps later.
  The horizontal trunks run side by side on M4 along the spine, and half of a
  trunk net's capacitance is coupling to its neighbours (``clk_trunk_spine_a_2_out``:
  21.0 fF for 77 um, 8.1 fF of it to one other net).
- Electrical repair at placement aims 30% below the slew limit and 20% below
  the capacitance limit (T12's extracted slews reached 0.426 ns against
  0.32 ns). Hold repair has a 20 ps margin (15 before).

Its first tree stage also repaired slew with those margins after the tree:
the setup repair removed 274 of placement's buffers, 610 new ones went in, and
their legalization moved cells by 62 mm in all, which left 90 ps of skew at FF
and -246 ps at SS. That run was stopped; the tree stage now keeps placement's
buffers (``repair_timing -skip_buffer_removal``) and repairs without margins.

============================ ======== ========
Figure (flow's estimate)      T12      T13
============================ ======== ========
setup at SS after the tree    -29.3    -16.7
hold buffers                  32       900
setup at SS after hold        -30.6    -26.8
hold at FF after hold         +5.9     +10.1
global route overflow         38       33
setup at SS, global route     -105.2   -110.9
============================ ======== ========

The detailed route went (violations after each pass)::

    12237 3908 3017 833 481 298 226 223 209 182 123 104 95 72 60 60

and the remaining markers sat where T12's last ones did, in T2 at x = 400 to
450 um, at y = 60 to 80 um and just below the spine (``route_drc.rpt-5.rpt``).
In its 16th stubborn-tile pass, 3 h 20 min into the stage, the kernel ended
the router for lack of memory::

    Out of memory: Killed process 10592 (openroad.bin) total-vm:27096528kB,
    anon-rss:26198772kB

The router had grown to 26 GB (T12's peak was 19 GB), and two flat timing
runs had been started beside it (about 20 GB in four ``sta`` processes). No
routed database was written. On this machine the top's detailed route must
run alone, or beside jobs of a few GB only.


ECO route trial on T12
~~~~~~~~~~~~~~~~~~~~~~

The new steps of the timing ECO were tried on T12's routed database (the same
``final.odb`` as ST1's). ``eco.tcl`` gave SLVT to 1,588 cells for setup
(+2.1 ps at SS, as before), then the next slower Vt to 21 registers that
launch straight into another tap's registers (hold at FF -18.4 to -12.1 ps),
4 combinational cells (-9.5 ps), and chose 121 delay cells, which the
estimate put at +3.1 ps with setup unchanged (the new nets carry no
parasitics there). Two faults were found on the way: ``insert_buffer`` may
rename the cell, which is now found as the pin's driver, and a slack query
on a pin frees the timer's path objects, which gave a segmentation fault
until the paths were read out first.

``eco_route.tcl`` inserted the 121 cells, legalized them alone (largest move
1.8 um), destroyed the wires of the nets that lost a pin and routed
incrementally. The detailed router still sweeps the whole die in its first
passes: 655 violations after the first pass in a first start (40 min at
four threads beside the T13 route, stopped), then in a second start at eight
threads::

    629 313 315 7 1 0

in 56.6 min for the detailed route (peak 11.8 GB), with fillers placed again
and the database written as ``eco.odb``. The whole stage then takes about an
hour more than the swaps alone. Extracted again by OpenRCX in the flow (not
by sign-off), that database has +1.0 ps of setup at SS and -1.4 ps of hold at
FF at one endpoint, against -18.4 ps at 106 endpoints before the ECO's hold
steps. No sign-off run has been made on it.

ECO trials on T12 for port skew, launching registers and slew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ST1 failed port skew because the hub's own registers came early: at SS the
jet and tagged-jet registers (``u_hub.jet_head_data``, ``u_hub.tag_data``,
``u_hub.dispatch_*``) were clocked at 608 to 615 ps, against a mean of
668.8 ps over all 5,038 registers on ``clk`` (signoff's ``sta.tsv``). The
port skew check measures each port register against that mean, with a limit
of 44.5 ps. ``eco.tcl`` now finds the port registers from the ports' fan-in
and fan-out (586, the count that sign-off gives; ``scan_en`` is left out,
since it reaches every register), and puts a clock buffer (BUFx4) in front of
the early ones on each leaf net, one more each round. On T12's extraction::

    586 port registers on clk of 5038 registers
    port round 1: mean 668.8 ps at SS, earliest port register -59.4 ps, 24 leaf nets to delay
    port round 2: mean 670.1 ps at SS, earliest port register -33.9 ps, 26 leaf nets to delay
    port round 3: mean 671.3 ps at SS, earliest port register -29.0 ps, 4 leaf nets to delay
    port round 4: mean 671.6 ps at SS, earliest port register -24.5 ps, 0 leaf nets to delay

In the same trial the launching-register step swapped 55 registers to RVT
and setup at SS fell from +2.1 to -21.8 ps: the clock-to-output of
``u_hub.dispatch_data[59]`` grew by more than the 15 ps guard that had been
checked before the swap. The step now reads setup again after each round and
puts back every register that falls under 2 ps at its output or its own
inputs::

    launch round 1: 145 paths, 55 registers slower, 6 of them back, hold now -16.0 ps, setup 2.1 ps
    hold buffer round 3: 1 changes, 177 cells, hold now 3.0 ps, setup 2.1 ps

These are the flow's figures, with the new cells' nets unextracted.

An electrical repair was also tried in ``eco_route.tcl``: the extraction of
``eco.tcl`` read back and ``repair_design`` with 10% margins, which found
102 slew misses and inserted 71 buffers and resized 24 cells. Its
incremental detailed route (four threads, beside T14) stopped in the second
pass::

    [ERROR DRT-0255] Maze Route cannot find path of net engine_jet_data\[383:256\]\[297\] in worker of routeBox ( 406980 67830 ) ( 410970 71820 ).

at x = 407 um, y = 68 um, in T2 where the top's own detailed route has its
last markers. The repair was taken out of the ECO again, so the slew misses
stay open until placement gives those nets their buffers (the estimate after
T14's global route has 56 pins over 320 ps at SS, up to 407 ps, almost all
of them nets of ``u_channel_3`` with 100 to 200 um of wire).

T14
~~~

T14 is T13's tree database routed again (commit 0d77917, the same route
stage), with the top's routing at twelve threads (``TAGGER_ROUTE_THREADS``),
beside ECO trials at four threads and one CI run. The global route repeated
T13's figures exactly (overflow 33, -110.9 ps at SS, 56 pins over the slew
limit at SS on its estimate), and so did the first 16 passes of the detailed
route, in 2 h 10 min instead of 3 h 20 min::

    12237 3908 3017 833 481 298 226 223 209 182 123 104 95 72 60 60
    53 76 55 55 55 48 48 48 48 50 50 47 47 47

The last 14 passes stayed between 47 and 76 violations, at 3 to 7 minutes a
pass, with the router at up to 40 GB. ``route_drc.rpt-25.rpt`` lists 50: 43
shorts, 5 metal spacing, one cut spacing and one end-of-line keep-out. Most
lie in T2 at x = 390 to 420 um and y = 40 to 100 um, where E4's and E5's pin
columns face each other across the 12 um channel, and the rest at engine
edges near x = 149 and 230 um. The recurring ones are the same few nets each
pass: via stacks from M3 to M6 next to an engine's M4 pins whose enclosures
reach into the engine (``srcs: inst:u_engine_5 net:net6206``, ``inst:u_engine_3
net:net6789``, ``inst:u_engine_4 net:net6216``), and port nets such as
``tag_data[6]`` and ``scan_in[3]`` against the supply straps. The engine's
pins stand 96 nm apart on M4 (741 of them), so at a crowded edge each pin
has about one free track to leave by.

With 34 passes left before the router's limit of 64, at that rate past the
end of the session, the run was stopped at pass 30 (08:37). No routed
database was written. T12 had reached 0 with the same engine pins, but with
32 hold buffers after the tree against T14's 900 (the 20 ps hold margin of
T13) and without placement's 30% slew margin, both of which add cells in
the same channels. The next route should go back to a smaller hold margin
at the tree, since the ECO now repairs hold on extracted timing, and keep
the slew margin out of T2.

T15 (global route only)
~~~~~~~~~~~~~~~~~~~~~~~

T15 is T14's tree database with hold repaired at a 5 ps margin instead of
20 ps, taken to global route and stopped there (four threads, beside ECO2):

============================== ========= =========
Figure (flow's estimate)        T14       T15
============================== ========= =========
top cells after hold            21,591    18,481
setup at SS after hold          -26.8     -16.7
hold at FF after hold           +10.1     +5.0
global route overflow           33        29
spine T2 to T3, nets at worst   726       636
setup at SS, global route       -110.9    -124.6
============================== ========= =========

The stretch from T2 to T3 is still over its M2 and M4 capacity (249 of 237
and 245 of 221), but by 90 nets less. Whether the detailed route converges
with it was not run. The flow now uses the 5 ps margin.


T16
~~~

T16 is T15's global route taken through the detailed route at twelve
threads (commit be721a8, which splits the route stage so that the detailed
route starts from the saved ``groute.odb``). It ran alone::

    10863 3375 2347 367 136 102 96 54 54 41 40 40 40 40 40 42 36 35 35 35
    35 35 35 35

against T14's 12237 3908 3017 833 481 298 226 over the same first passes. From
the 18th pass on it stayed at 35 violations, at 2 to 6 minutes a pass, and it
was stopped in its 25th pass, 2 h 23 min into the stage, once the causes were
known. ``route_drc.rpt-20.rpt`` lists them:

- 25 are via stacks from M2 to M6 that top nets of the channels put in an
  engine's pin-edge strip, the outer 1.08 um that the engine's abstract leaves
  open, with enclosures that reach the engine's obstruction::

      Short srcs: inst:u_engine_5 net:net6120 bbox = (410.4540, 87.9660) - (411.5030, 87.9840) on Layer M2
      Short srcs: inst:u_engine_5 net:net6120 bbox = (411.5040, 87.9730) - (411.5280, 88.0570) on Layer M5

  ``net6120`` joins three cells of channel 2 (x = 407 to 410 um) to a buffer
  in the spine; none of its pins is an engine's. The same nets came back in
  every pass (``net6120``, ``net6216``, ``net6221`` in T2, ``net6263`` in T1).
- 7 belong to three south port nets, ``tag_data[6]``, ``scan_in[3]`` and
  ``reg_rdata[30]``, whose M7 columns run into supply straps::

      Metal Spacing srcs: net:scan_in[3] net:VDD bbox = (278.6420, 1.8330) - (278.6560, 123.5630) on Layer M7

  The pins stand where ``pins.tcl`` takes the grid's offset for a strap's
  centre, while pdngen places the strap's west edge there: 6 pins lie under a
  strap and 5 within 94 nm of one. Over an engine a port net has only M7 to
  climb on, so these cannot be routed as placed.
- 3 are wires at the engines' east edge in T1 (``page_release[4]``,
  ``engine_cfg_wdata[102]``, ``spine_b_bc0_data[66]``).

Fixes, for the next route (T17): the slots of ``pins.tcl`` measure from the
straps' centres, and the floorplan check now holds every south pin 0.112 um
clear of the M7 straps (it fails on T16's database with 11 pins); the global
route stage blocks each pin-edge strip on M2, M3, M5 and M6 for the top's
routing, so that an engine pin is reached along its M4 track from the channel.
The route stage now writes ``routed.odb`` whatever the router leaves, and the
ECO routes again the nets that ``route_drc.rpt`` names; the ECO's own route
must end clean.

Slew step of the ECO (trial on T12)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ST2a's worst slew pins sit at the far end of long nets that the router ran
along the spine on M2: ``place6253/A`` (0.426 ns at SS and 0.404 ns at FF) is
the end of ``net6255``, 152 um of M2 at y = 135 um from a BUFx6f in SLVT. With
0.406 ns at FF too, most of it is the wire's, so a faster driver does not
help. The ECO now lists one buffer for each net whose loads exceed 305 ps at
SS, half way from the driver to the centroid of those loads; ``eco_route.tcl``
inserts them after the clock buffers and legalizes them with the hold cells.
On T12's extraction, at 290 ps, ``eco.tcl`` chose::

    slew: 298 loads over 290 ps on 152 nets at SS, worst 426.2 ps; 152 buffers

(the same worst pin and figure as ST2a). These buffers have not been routed
and signed off yet.

T17
~~~

T17 is the flow of commit 77687f8, with both of T16's fixes, built
with ``make`` from the floorplan (synthesis as T15's, same digest) at four
threads, the detailed route at twelve. The floorplan check passes with the new
south pin slots (``south ports at least 0.112 um from the 147 M7 supply
straps (too close: 0)``). Figures on the flow's estimates:

============================== ========= =========
Figure (flow's estimate)        T15/T16   T17
============================== ========= =========
top cells after hold            18,481    18,442
setup at SS after hold          -16.7     -22.9
hold at FF after hold           +5.0      +5.0
global route overflow           29        29
spine T2 to T3, nets at worst   636       646
setup at SS, global route       -124.6    -113.5
============================== ========= =========

Pin access found every pin with the strips blocked. The detailed route went::

    9732 2835 2583 435 278 205 199 194 190 188 176 171 150

against T16's 10863 3375 2347 367 136 102 96 54 54 41 40 40 40. The router
does not keep out of the new obstructions: of the 176 violations in
``route_drc.rpt-10.rpt``, 87 involve an engine and most of the others are
shorts with the strip's obstructions, at the same places as T16's stacks::

    Short srcs: obstruction: ... net:net6181 bbox = (410.9760, 80.4400) - (410.9940, 80.4770) on Layer M3
    Short srcs: obstruction: ... net:engine_score_data\[188:126\]\[162\] bbox = (136.3680, 63.0610) - (136.3920, 63.1470) on Layer M5

The strip blockage is therefore taken out of the global route stage again;
the south pin slots stay. None of the south port nets is among T17's
violations. The remaining cause, the crowding of the channels at the engines'
pin edges in T1 and T2, needs room there in the placement (a wider keep-out
along the pin edges) rather than blockages for the router; this has not been
tried. T17's route was stopped in its 14th pass, and its tree database was
routed again by the flow without the blockage (T18).

T18
~~~

T18 is T17's tree database through the flow of commit b2305de, which has the
new south pin slots and no strip blockage. Its global route left 28 overflow
and -98.4 ps at SS on the estimate (T17: 29 and -113.5). The detailed route
went 9266 2851 in its first two passes (T16: 10863 3375, T17: 9732 2835) and
was stopped in its third pass when the work was landed. It was started again
from the same ``groute.odb`` with the pass limit of commit 1608923 (20 passes,
12 threads, 2 h 19 min)::

    9266 2851 2331 404 152 115 111 109 104 102 96 59 49 49 47 47 47 83 52 51 51

None of the 51 is at a south pin, so the new pin slots hold. 42 of them involve
six of the seven nets that the global route had sent through the engines' edges
(next section): ``net6238``, ``engine_cfg_wdata[0]``, ``net6233``, ``net6227``,
``spine_b_bc1_data[46]`` and ``clk_trunk_channel_1_lower_2_out``. The other nine
are seven spacing markers and two small shorts of single nets at an engine's
pin edge (x = 136.458, 410.454 and 660.474 um).

The ECO (``eco.tcl`` on the extraction of ``final.odb``) found setup -157.3 ps
at SS and hold -28.2 ps at FF, and chose 2,024 SLVT swaps, 57 clock buffers
for early port registers, 91 slew buffers and 310 hold cells, for -13.0 ps of
setup and +0.6 ps of hold on its own extraction. The port registers then span
-26.6 to +52.6 ps about the mean of clk's registers: the clock buffers pull in
the early ones, but those over +44.5 ps are late and need a faster branch, which
the ECO does not make. Its route stopped ten minutes in::

    [ERROR DRT-1231] Pin u_spine_b_3.bc1_data\[62\]/SE does not have access point

on an untouched register beside the new cells. ``eco_route.tcl`` now routes
that pin's net (``net6816``) again and restarts the router (commit bcf79f5).
Run again on the same ``swapped.odb``, it stopped at the same pin, routed the
net again and passed that point in its second attempt, whose first pass left
12,633 violations. At two to three minutes a pass after the first few, 30
passes would not have left time for a sign-off run in the session, so that
attempt was stopped and started again from ``eco_unrouted.odb`` (saved by the
stage before its router) with the same step, ``net6816`` routed again, and
``TAGGER_ECO_DROUTE_END_ITER=10`` (commit aa234a8)::

    4567 681 583 116 105 100 90 90 84 84 74

    ECO route left 74 violations, see build/tagger/reports/eco_route_drc.rpt

Of the 74, 61 are shorts, 12 spacing markers and one cut spacing. Most involve
the same nets through the engines' edges as the route stage's 51
(``net6238``, ``net6233``, ``net6227``, ``engine_cfg_wdata[0]``,
``clk_trunk_channel_1_lower_2_out``, ``spine_b_bc1_data[46]``), with
``engine_cfg_wdata[125]`` and ``spine_b_bc1_data[63]`` and ``[60]`` in channel 1
as well, and two of the new slew buffers' nets. Rerouting a net whose global
route has no room does not mend it: the channels' vertical capacity at T1's
and T2's engine edges has to grow, or those nets have to leave the channel
sooner.

T19 and T20, global route iterations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T18's 28 overflow are all gcells of capacity 0 with one route through them,
in the first gcells inside an engine at its pin edge::

    violation type: Horizontal congestion
        srcs: net:net6233
        comment: capacity:0 usage:1 overflow:1
        bbox = (410.9700, 76.3800) - (411.5400, 76.9500) on Layer -

They belong to seven nets that leave channel 2 (between E4 and E5) or channel
1 (between E2 and E3) for the spine. The global router takes them on M6
into the engine's edge, up on M7 over the engine and back down in the spine,
since the channel's own vertical tracks are full there. These are the same
places as T16's leftover via stacks, which shows that those violations come
from the global route, not from the detailed router. T19 and T20 are T18's
tree database through the global route stage alone, with more congestion
iterations (commit 1608923 makes the count settable, three by default):

============================ ======== ======== ========
Figure (estimate, SS)        T18 (3)  T19 (10) T20 (25)
============================ ======== ======== ========
overflow                     28       10       5
nets through engine edges    7        5        3
WNS (ps)                     -98.4    -105.5   -292.6
TNS (ps)                     -12,644  -13,392  -14,160
============================ ======== ======== ========

T20's last five are three nets in channel 1 at y = 105 to 117 um. Its worst
path, ``u_hub.cfg_bus_data[12]`` to ``u_channel_3``, runs through ``net6233``,
one of the nets that the extra iterations moved out of channel 2, and lost
190 ps on the detour. More iterations therefore trade overflow for timing, and
neither count reached zero, so T18 went on with three. Neither T19 nor T20 was
routed in detail.

T21: ten congestion iterations, routed, and an ECO for the last timing misses
-----------------------------------------------------------------------------

T21 is T18's tree database (same placement and clock tree) through the global
route with ten congestion iterations, now the default (commit 03080a8). The
global route repeated T19 exactly: overflow 10, WNS -105.5 ps, and the same
five nets at the engines' pin edges (``net6233`` at E5's edge, and
``engine_cfg_wdata[0]``, ``clk_trunk_channel_1_lower_2_out``,
``spine_b_bc1_data[22]`` and ``[46]`` at E2's and E3's edges in channel 1 below
the spine). The detailed route took 20 passes at 12 threads (2 h 45 min, with
a DRC run and CI beside it)::

    10364 3013 2529 545 198 123 94 80 73 71 69 69 50 50 47 47 45 56 37 36 36

Of the 36, 27 are on those five nets (five markers each, a via stack into the
engine's obstruction); the other nine are single spacing markers and shorts at
pin edges. T18 left 51, 42 of them on seven nets, and its two nets at E5's edge
at y = 52.9 um (``net6238``) and y = 77.2 um (``net6233``) were where ST3b's
DRC markers lay; ``net6238`` is now clean.

ECO changes
~~~~~~~~~~~

ST3 left three timing items that the ECO could not reach, and each got a step
of its own (commits 3e135b9, 86d187e and 14243e3). They were first run on
T18's routed database in a scratch folder, up to the ECO route's router:

- Late port registers. All registers behind four of the hub's result gates
  came 41 to 52 ps after the mean of clk at SS (``g_entry[2]``: 47.1 to 51.8
  ps on every leaf, in sign-off's extraction of ST3), so no sibling leaf is
  earlier. The ECO now moves a late port register to a sibling leaf net whose
  registers come at least 5 ps earlier, or else to the parent net of its leaf,
  one buffer nearer the gate, and keeps the move if the register comes at
  least 5 ps nearer the mean. On T18 the four ``word[59]`` registers moved to
  the parent net, from +44.6, +52.5, +44.5 and +43.2 ps to +10.3, +14.6,
  +9.2 and +7.8 ps.
- Scan hops between facing engines. A hop from one engine's scan output
  across a channel is launched by the lockup latch on the falling edge, and
  the falling edge passes the engine tap's 13 pad buffers about 80 ps later
  than the rising edge (BUFx4 at SS: 31 ps falling, 23 ps rising, each). What
  remains does not cover the two BUFx6f (36 ps) that the stitch puts in the
  12 um between the pins. The ECO removes the input buffer of each such hop that
  misses setup, and the output buffer drives the pin. On T18 that removed six
  and took setup from -13.0 to +2.1 ps. Hold on the hop keeps half a cycle.
- Hold. Sign-off read -1.4 ps at ``u_channel_1.u_cfg_receiver.rdata_q[58]``,
  where the ECO had left 4.0 ps on its own timing, since the routes of the
  changed nets move the clocks a little. A target of 8 ps took 923 delay cells
  on T21 and left the trim registers into spine A at -5.4 ps behind the largest
  cell (HB4xp67), so that run was stopped before its route ended. The ECO now
  puts a second cell in front of the first where the largest one is not
  enough, and aims at 5 ps.

On T21 the ECO found setup -127.9 ps at SS and hold -38.1 ps at FF, and chose
2,026 SLVT swaps, 54 clock buffers for early port registers, 4 moves of late
ones (+49.6 ps at worst, to +11.7), 6 hop buffers removed, 94 slew buffers and
485 hold cells (17 of them second cells), for +2.1 ps of setup and +5.0 ps of
hold on its own extraction, and port registers from -20.5 to +11.7 ps about
the mean. 615 nets were routed again, with ten passes of the router
(``TAGGER_ECO_DROUTE_END_ITER=10``) to leave time for sign-off.

The ECO's route stopped once at ``u_spine_b_3.bc1_data[62]/SE`` (DRT-1231, as in
T18), routed that pin's net again, and ran its ten passes in the second
attempt::

    15093 5927 5476 3165 2877 2730 2702 2692 2677 ... 2659

    ECO route left 2659 violations, see build/tagger/reports/eco_route_drc.rpt

So the ECO broke the route. Of the 2,659 markers, 1,473 are shorts, mostly on
M2 to M4, in channel 1 (x = 100 to 150 um, 815 markers), channel 2 (x = 400 to
450 um, 641) and the west strip's mouth (272). The nets named most often are
the supplies, the new slew buffers' nets (``eco_slew_5``, ``_7``, ``_8``,
``_9``, ``_11``, ``_12``: 350 markers) and ``engine_cfg_rdata`` nets into
channel 1. The slew buffers are placed half way from a spine driver to its
loads in channel 2, a point over E5 (``eco_slew_8`` at x = 456.7 um), and
are then moved off the engine into the channel's crowded corner at the spine;
the 485 hold cells go beside their registers, many of them in the same channels.
T18's ECO added 455 cells and left 74 violations; T21's added 633 and routed
615 nets again. An ECO of this size on the routed top does not fit in the
channels' remaining room. The timing changes (moves, hop buffers, slew and hold
cells) have to go in before the detailed route, so that the router lays them
out from its first pass, and the slew buffers must not be placed over an
engine.
