Design review
=============

The plan was reviewed twice against the requirements, by reading and by
working concrete cases through it. Each row gives the failing case, its
severity, the fix (or the reason for none) and the test or run that covers it.
Runs are named as in the sign-off configuration: ``tagger`` runs belong to the
top-level testbench, ``engine`` runs to the engine's own bench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The jet stream's end of event rides on the last jet, so engines without
       a jet in that event never free their page and the streams stall.
     - high
     - Every event ends with an end-of-event jet word, copied as a marker into
       all eight jet queues against one credit each.
     - tagger ``test=marker_first`` and ``test=cone_border`` (events in which
       some engines get no jet)
   * - R2
     - The page state reaches the ingress about 11 cycles late, so two short
       events let event N+2 into the page that still holds N.
     - high
     - One busy bit for each parity at the ingress, set on admission and
       cleared only by release toggles from all eight engines.
     - tagger ``test=jet_lag,case=short_events``; engine
       ``test=basic,case=short_events``
   * - R3
     - Up to eight scores reach the merge in one cycle, so the last waits 7
       cycles, over the limit of 6.
     - high
     - Each engine starts its network and sends its result only in its own
       slot; the network time is fixed; the path is 5 stages.
     - tagger ``test=basic,case=all_sectors`` and every other run under
       ``scripts/latency.sh``, which enables the latency assertions in
       ``djt_tagger`` (5 cycles); engine ``test=slots``
   * - R4
     - Results through a registered ready are lost or repeated.
     - medium
     - Results flow on credits, two for each engine, into a 16-entry FIFO.
     - tagger ``test=backpressure``
   * - R5
     - A reset of one side of the register bridge lets a stale acknowledge
       answer the next request.
     - high
     - Each reset is synchronized into the other domain; the core half
       finishes a started access and drops its response; the register half
       waits for busy low.
     - tagger ``test=reg_reset``, ``test=both_resets``
   * - R6
     - After a core reset, jets of an old event are scored against the tracks
       of a newer one.
     - high
     - Realignment of the three streams after ``rst_n``; pages matched by the
       full event tag; old jets dropped and counted.
     - tagger ``test=core_reset``; engine ``test=reset``
   * - R7
     - With ``scan_en`` held at 1 the flow repairs no shift paths behind clock
       gates.
     - medium
     - The flow repairs against an SDC with ``scan_en`` free.
     - engine: shift-mode hold at FF +0.16 ps in the sign-off run SE3, and the
       scan shift simulation passes every chain; tagger: the scan shift
       simulation passes on the tree database, shift hold at FF is open until
       the top is routed
   * - R8
     - A jet taken in the first cycle after reset reaches an engine still in
       reset.
     - medium
     - Credits start at zero; nothing is admitted before every engine has
       returned its credits.
     - tagger ``test=first_cycle``
   * - R9
     - A 32-bit write to a weight macro without a write mask destroys the
       other half of the row.
     - medium
     - One hold register for the low half; the high-half write writes the row.
     - tagger ``test=weight_hold``; engine ``test=weights``
   * - R10
     - The spine between the hub and T2 carries more nets than it has tracks.
     - high
     - Output, register, clock and scan pins below the hub; results and read
       data merged before the spine; a 16-bit configuration bus.
     - spine load per stretch from the tagger's floorplan check (run T2: 204,
       390, 353 and 341 nets against 304 M4 and M6 tracks, 503 with M2);
       open: the first global route of the top (T3) did not converge, with
       530 nets at the worst cut where placed (``runs/records/tagger_route.rst``)
   * - R11
     - The notch is about 29% of the box, not a quarter.
     - reported high
     - No change: an exact quarter needs a hub of a whole engine tile at about
       20% utilization. The notch's share is reported from the outline.
     - floorplan check of the tagger
   * - R12
     - The IR budget split was backwards for the stated macro power.
     - medium
     - 2.5% for the top and 0.5% for the engine; 16 um bumps on a 40 um grid
       feeding M9 at several points.
     - engine: 0.39% in the sign-off run SE3, fed over its M6 pins (the top's
       M7 straps reach every M6 strap); tagger: open until the top is routed

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An end-of-event marker that reaches an empty queue frees a page that is
       still filling, and the page is never freed again.
     - high
     - A marker waits at the head until its page is closed and every earlier
       gather has finished.
     - tagger ``test=marker_first``
   * - S2
     - After a stall, a queued result and a fresh one leave two engines in the
       same cycle and meet at a channel merge.
     - high
     - The result queue also sends only in the engine's slot; the reset and
       result paths have the same depth for every engine.
     - tagger ``test=backpressure``; engine ``test=slots``; assertion in
       ``djt_tagger``
   * - S3
     - Sign-off in shift mode does not time scan flops behind a clock gate
       whose test enable is held at 1.
     - high
     - A flat shift-timing run of our own on the final parasitics with
       ``scan_en`` free, at SS and FF.
     - open: needs the routed levels
   * - S4
     - A register reset abandons an access that an engine still holds, and its
       late acknowledge completes the next request.
     - high
     - The core half finishes the access and discards the response, and drives
       a busy level; the register half waits for it.
     - tagger ``test=reg_reset``
   * - S5
     - Tracks of equal significance make the score depend on arrival order.
     - medium
     - The sort key is the whole 40-bit feature word, so equal keys mean equal
       network inputs.
     - tagger ``test=ties``; engine ``test=ties``

Layout runs
-----------

Later changes to the pin plan and the clock structure, found in the top's
layout runs, are kept here in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The clock ports sit on the south edge, and each drives 130 um of M7
       over E4 before its first buffer: 216 ps of slew at the root of
       ``reg_clk`` (T5), against the limit of 60 ps.
     - high
     - Both clock ports on the notch edge beside the hub, each a few um from
       its root buffer in the spine.
     - tagger sign-off ``clocks`` (clock slew at TT); the tree summary of
       each top run
   * - L2
     - The global router halves M7 over an engine. South pins three or five
       M7 tracks apart fill the columns that it leaves, and their nets jog
       along the engine's edge (about 1,900 overflow over E4 in T5).
     - medium
     - Pins nine tracks apart, one to a column, centred under the hub over
       E3 and E4, so that their nets spread along the spine on both sides of
       the hub.
     - overflow by region at the top's global route
