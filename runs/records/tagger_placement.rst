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
