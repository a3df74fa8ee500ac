Tagger placement
================

T1 placed the top's own cells around eight copies of the engine abstract of
E1 (128.2 x 128.5 um). The engines of E2 are smaller, so the outline will
shrink at the next run.

::

    top cells 14589, 2659.7 um2 (no taps, no engines)
    setup wns -41.7 ps
    setup tns -94.3 ps
    hold wns 19.4 ps
    bounding box 819.288 x 268.872 um, 220284 um2
    notch 513.162 x 128.520 um, 29.9% of the bounding box

The floorplan check passed: channels of 11.988 um, spine 11.832 um, engines in
R0 and MY with their pins facing their channel, every port on its edge, all
fenced cells inside their fences.

Every failing path runs from the port ``tag_ready`` on the south edge, after
its 400 ps budget and about 150 um of wire to the hub, through 12 levels of
the result FIFO's pop and count logic. The fix is to register ``tag_ready`` in
the hub with a two-entry output buffer.

The spine's load before placement was 204, 390, 451 and 342 nets for the
stretches west strip to T1, T1 to hub, hub to T2 and T2 to T3, against 304
free tracks on M4 and M6 (503 with M2). The stretch from the hub to T2 carried
105 nets of channel 3's results and read data beside channel 2's. The fix is
to merge channel 3's buses into channel 2's before the spine.

Not run: global route (a trial was stopped in its overflow passes after 25
minutes), clock tree, routing, IR drop.

T2: 8-lane engine, registered output and merged results
-------------------------------------------------------

Two RTL changes followed T1. ``tag_ready`` now drives only a two-entry output
buffer, so the FIFO's pop, count and clock-gate enables come from registers.
Channel 3's results and configuration answers join channel 2's before the
spine, which takes 100 nets out of the stretch from the hub to T2. Placed on
the views of E3 (engine 124.5 um square)::

    top cells 14804, 2655.3 um2 (no taps, no engines)
    setup wns 0.7 ps
    setup tns 0.0 ps
    hold wns 19.6 ps
    bounding box 796.932 x 260.790 um = 207832 um2, die 145814 um2
    notch share of the bounding box 29.8%

The worst path is now the page-release toggle of engine 7, from the register
in T3 (``u_channel_3.page_release[2]``) to the event gate in the west strip,
about 680 um in one cycle. It meets timing, but a spine register on that path
would be the next fix if the clock tree takes margin.

Spine load, nets against M4 and M6 tracks (304), before and after placement:

================== ========== ========= ========= ===========
Stretch            T1 before  T2 before T2 placed share (T2)
================== ========== ========= ========= ===========
west strip to T1   204        204       205       67%
T1 to hub          390        390       541       128%
hub to T2          451        353       422       116%
T2 to T3           342        341       381       112%
================== ========== ========= ========= ===========

Three stretches need M2 as well (503 tracks with it); whether the global
router agrees is still open. ``signoff run --early`` on the placed tagger
passed lock and placement; its constraint checks need the engine's typical
view, which E3 added.
