Tagger plan
===========

The displaced-track jet tagger scores every jet of a collision event for
displaced tracks, for the Level-1 track trigger correlator. One event arrives
every 450 ns, which is 506 cycles of the 1.125 GHz core clock. The tagger takes
two track streams from the track finder and one jet stream from the jet finder,
writes each track into the sector engine that owns it (and its neighbour near a
sector border), gathers the tracks inside each jet's cone, keeps the twelve
most displaced, and scores them with a small INT8 network.

The design has two levels in ASAP7: the top level ``djt_tagger`` and one
hardened partition ``djt_engine``, placed eight times. What is seen at the
ports and registers is given in the interface note (Interface of the
displaced-track jet tagger). This plan gives the structure, the clocking, the
floorplan and the budgets.

Levels
------

========== ============== ============= ==================== =======================================
Level      Module         Sign-off name Own cells (estimate) Macros
========== ============== ============= ==================== =======================================
top        ``djt_tagger`` ``tagger``    14,000               8 instances of ``djt_engine``
partition  ``djt_engine`` ``engine``    27,000               4 ``fakeregfile_64x64``, 2 ``fakeram7_128x64``
========== ============== ============= ==================== =======================================

The engine has one parameter, ``LANES`` (MAC lanes, 8 or 16). The top passes
no parameter to the engine.

Clocks, resets and modes
------------------------

============ ============ ======== ======== ==========================================================
Clock        Port         func     shift    Domain
============ ============ ======== ======== ==========================================================
``clk``      ``clk``      889 ps   10 ns    engines, ingress, broadcast, dispatch, merge, core half of the bridge
``reg_clk``  ``reg_clk``  10 ns    10 ns    register port and its half of the bridge
============ ============ ======== ======== ==========================================================

The two clocks are asynchronous, and the register bridge is the only crossing.
In ``shift`` the scan enable is held at 1 and both clocks run at 100 MHz.
Capture is timed by ``func``.

Each reset is asynchronous at its pin and is synchronized in its own domain by
a two-flop ``djt_sync``, then acts synchronously, because the ASAP7 scan flop
has no asynchronous reset. The synchronized core reset goes through three
pipeline registers to the engines' ``rst_n`` pins, with the same depth to
every engine, so that all engines leave reset in the same cycle and their slot
counters agree. The hub leaves reset three cycles before the engines.

Each reset is also synchronized into the other domain. The register half of
the bridge is held in reset while either reset is asserted. The core half is
held only by the core reset: after a register-domain reset it finishes the
access that it has started and discards the response (Register bridge).

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the wrapper
``djt_clock_gate``, with the test enable on ``scan_en``. Synchronizers are
behind ``djt_sync``, and the SRAMs behind ``djt_bank_ram`` and
``djt_weight_ram``.

Scan
~~~~

Every flip-flop is a scan flop (``SDFH``, which has only ``QN``, so each stage
inverts). The scan ports stand in the RTL, tied off, and the flow swaps the
flops after synthesis and stitches the chains after global placement, by
location. The engine has four chains of about 1,564 flops, each in a band of
the core from north to south, running through its band in rows of 2.16 um
alternately west and east. Each chain ends in a lockup latch (``DLLx1``, open
while ``clk`` is low) placed by its ``scan_out`` pin, so that the chain which
follows it at the top has half a period of hold margin whatever the skew
between the levels.

At the top, chains 0 to 3 each run through the same chain of all eight
engines and about 1,212 of the top's ``clk`` flops, in one tour of the die:
the hub, the mouth of T1, spine A, the west strip, E0, E1, channel 1 above the
spine, E3, E2, channel 1 below it, E4, E5, channel 2, the mouth of T2, E6, E7,
channel 3 and the mouth of T3, and then a flop near the output pin. A repeater
stands every 80 um of a hop, and the hop after an engine's scan output is at
most 80 um, because that output leaves half a period late. Chain 4 holds the
93 ``reg_clk`` flops. No chain ends on the first stage of a synchronizer.

Top level
---------

Ingress and trim
~~~~~~~~~~~~~~~~

Each track port has a two-entry skid buffer, so ``trk*_ready`` comes from
registers. The word at the head of each skid is admitted, dropped (while
realigning) or held. The event gate keeps one busy bit and one event tag for
each page parity, shared by both streams. The first word of event N on either
stream sets the busy bit of N's parity, when it is clear, and records N. A word
of event N is admitted while that bit is clear or holds N. The bit is cleared
once a release toggle for that page has come from all eight engines. The gate
never looks at a page's state, which reaches the ingress about eleven cycles
late (design review R2).

The trim stage cuts the admitted word to the engine word and adds sector,
border bits and event bits, which gives the 72-bit broadcast word.

Broadcast
~~~~~~~~~

Two 72-bit buses, one for each stream, run as valid-only pipelines to all
eight engines. No ready returns along them: the engines take every beat, and
flow control happens at the ingress, by event.

================================= =====
Stage                             Edge
================================= =====
skid buffer at the port           1
trim register                     2
spine register A                  3
spine register B                  4
channel register beside the pins  5
engine input register             6
bank write in the engine          7
================================= =====

Every engine sees a beat on the same edge. The limit is 8.

Jet dispatch
~~~~~~~~~~~~

The jet port has a two-entry skid buffer. A jet goes to the engine of its
sector. An end-of-event word is copied as a marker to all eight engines and
needs a credit from each. The dispatcher keeps a credit count for each engine,
which starts at 0 and is filled by the engine's ``jet_credit`` pulses after
reset. The ingress and the dispatcher admit nothing until every engine has
returned its 8 credits (design review R8). The jet bus runs to the channels as
one 64-bit bus with one valid for each engine.

Merge
~~~~~

Each engine sends a result only in its own slot and only against one of its
two result credits, so results of two engines never meet, and the channels
merge them with OR gates. Channel 3 has no spine register of its own. Its
merged results run on to channel 2 within the cycle (about 270 um) and join
channel 2's at the input of channel 2's spine register. Every result therefore
passes the same registers, and only two result buses reach the hub: one from
channel 1 and one from channels 2 and 3. Channel 3's configuration responses
take the same way. Channel 2 reports an access as finished once both channels
have finished it, and ORs their read data.

The hub keeps one FIFO of 16 entries (15 and the head register), takes at most
one result a cycle and therefore serves results oldest first. It compares the
score with the sector's threshold and passes the word to a two-entry output
buffer: the tagged-jet output register and a skid entry beside it. The compare
register moves on whenever the skid entry is empty, so the FIFO, its clock
gates and the compare stage never depend on ``tag_ready``, which arrives late
(400 ps input delay and about 150 um of wire to the hub). ``tag_ready`` loads
only the output register, the skid entry's valid and the credit return.

Each word that leaves the port returns a ``score_credit`` to its engine. A word
holds its credit from the engine's output register until it leaves, so at most
16 words are in the tagger, and the FIFO holds them all even with the compare
register and both output entries full.

================================= =====
Stage                             Edge
================================= =====
engine output register            0
channel register                  1
spine register (channel 1 or 2)   2
hub FIFO (bypassed when empty)    3
threshold compare register        4
output register (``tag_valid``)   5
================================= =====

The skid entry fills only while ``tag_ready`` is low and the output register
holds a word. With ``tag_ready`` high a score therefore still reaches
``tag_valid`` on edge 5.

Register bridge
~~~~~~~~~~~~~~~

The register half takes ``reg_req``, copies address and data into its own
registers and raises a level request, which reaches the core half through
``djt_sync``. The core half copies address and data when it sees the request,
performs the access on the configuration bus, copies the read data into its
own register and raises a level acknowledge. The register half sees it through
``djt_sync``, pulses ``reg_ack`` with the copied read data and drops its
request. The core half then drops its acknowledge. Both copies of the data are
held stable while their level is high, so they cross as qualified data.

The core half also drives a busy level, high from the request it takes until
its acknowledge falls. After either reset, the register half takes a new
request only when it sees busy low and the core out of reset (design review R5
and the second review's case 4).

The configuration bus runs in the spine as a 16-bit request bus in three
beats (header with address, low data half, high data half), one receiver in
each channel turning them back into the engines' parallel ``cfg_*`` pins.
Every channel answers every access with a one-cycle done, at once when none
of its engines is addressed. Read data is merged by OR, since one access runs
at a time and an engine that is not addressed answers 0. Channel 2 also
collects channel 3's answer and reports once both have finished, so the hub
waits for two answers.

Engine
------

Bank write and pages
~~~~~~~~~~~~~~~~~~~~

A stream writes only its own two banks: stream 0 banks 0 and 1, stream 1 banks
2 and 3. So the two streams never meet on one write port, even when they are in
different events. The k-th track of stream s in page p is written to bank
``2*s + k[0]`` at address ``{p, k[5:1]}``. Each page keeps a count of tracks for
each stream (0 to 64), its event tag, the end-of-event flag of each stream and
the truncation flag.

A beat for page p while the page is free opens it (filling). An end-of-event
beat of stream s sets that stream's flag and records the full tag; with both
flags set the page is closed. A track for a page that is closed is dropped and
counted; the event gate prevents it.

Jet queue and page control
~~~~~~~~~~~~~~~~~~~~~~~~~~

The jet queue holds 8 entries of 64 bits. The entry at its head is handled so:

- a jet whose event is a closed page's tag is gathered, and leaves the queue
  when its gather starts;
- a marker whose event is a closed page's tag leaves the queue once every
  earlier gather has finished, frees the page and toggles its release bit;
- a jet or marker older than a closed page is dropped and counted;
- anything else waits.

A marker therefore never frees a page that is still filling (second review,
case 1).

Gather
~~~~~~

A gather reads all four banks at one address a cycle, four tracks, for
``max(ceil(n0/2), ceil(n1/2))`` cycles, with n0 and n1 the page's track
counts, so a full page takes 32 cycles. The cone test is pipelined over three
stages: wrap and subtract, square, add and compare.

Sorter
~~~~~~

The sorter has four lanes, one for each bank. Each lane is a 12-entry
insertion sorter that takes one track a cycle. After the gather, a merge takes
the largest head of the four lanes each cycle, for 12 cycles, into the
network's input register. Equal keys mean equal features, so the tie between
them may be broken either way (second review, case 5).

Network
~~~~~~~

With 16 lanes, lane n holds the accumulator of neuron n. In layer 1 the
sequencer reads row i of both weight macros (128 bits, 16 weights) in each of
60 cycles, and each lane adds ``W1[n][i] * x[i]``. Layer 2 reads rows 60 to 75
in 16 cycles with the inputs ``h1[j]``. Layer 3 reads row 76 and sums the
sixteen products ``W3[k] * h2[k]`` in an adder tree. With 8 lanes each lane
holds two accumulators and reads one macro a cycle, which doubles the MAC
cycles. The network takes a fixed number of cycles, a multiple of 8, so its
result is ready in the engine's own slot. It starts only in its own slot.

A configuration access to the weights is taken only while the network is idle.

Result and configuration
~~~~~~~~~~~~~~~~~~~~~~~~

The result queue holds 2 entries and is bypassed when empty. The configuration
slave holds the biases, shifts, cone radius and counters, and the weight hold
register. It answers every access with one ``cfg_ack``.

Throughput
----------

The network takes a fixed 168 cycles from its start to the result with 8
lanes, and 88 with 16. The gather, sort and merge of the next jet take about
62 cycles for a full page and overlap the network, so a busy engine finishes
one jet per network time. The testbenches measure the largest interval
between two results of sector 3 in the workload run, with full pages and a
queue that never runs empty: 168 cycles at 8 lanes, at the top and in the
engine alone, against the limit of 253 cycles (two jets for each sector in
each 506-cycle event).

Number of lanes
---------------

The first synthesis gave 48,994 generic cells for the engine with 16 lanes
and 45,313 with 8 (37,971 and 41,385 after a first mapping to ASAP7 cells,
before scan). The lanes cost less than expected, because most of the engine
is the four 12-entry sorter lanes (about 22,000 generic cells) and the 6,200
flip-flops. We set ``LANES`` to 8, the value nearest the estimate of 27,000
cells, which still meets the jet interval with 85 cycles to spare.

Floorplan
---------

Engine
~~~~~~

Every signal pin of the engine is on its east edge in R0, in a band of about
35 um in the middle of that edge, on M4 at every second track. The pins are
ordered from north to south: broadcast stream 0, jets, results, clock,
configuration, release, scan, reset and sector, broadcast stream 1. Mirrored
about the vertical axis (MY), the same engine has its pins on its west edge,
so one pin plan serves both sides of a channel, and the upper and lower rows
see the same distance from the band to the spine.

The banks of stream 0 stand on the north edge and those of stream 1 on the
south edge, next to the pin edge, in R0 with their pins facing west into the
logic. The two weight macros stand on the west edge, mirrored (MY) so that
their pins face east, towards the MAC lanes. Each macro has a halo of
2.16 um. The macros are found by their master names and placed by rules in
``flow/engine/macros.tcl``.

The core area is derived from the synthesized cell area:

::

    core area = (cell area * (1 + 0.02 + 0.02) + macro area) / 0.54

with 2% for repair and 2% for the clock tree (scan flops are already in the
synthesized area), and 1,658.6 um2 of macros. The height is at least the two
banks and their halos plus the pin band. For the first placement (44,775
cells, 6,171 um2) this gives a core of 122.31 x 122.31 um (14,960 um2) and a
die of 124.47 um square, at 52.6% utilization as placed. This outline was
fixed at RTL freeze (``core_side`` in ``flow/engine/config.tcl``), because the
top is floorplanned around it. The formula still runs, and the floorplan stops
if a later netlist needs a larger core. The engine's repairs after the freeze
need 122.04 um.

Tagger
~~~~~~

The die is an L: a bounding box of six engine columns by two rows, with the
jet finder in the notch at the upper right. The west strip and the channels
T1, T2 and T3 are 11.988 um wide, the 12 um limit rounded down to the site
grid. Engines back to back are 1.08 um apart, twice the halo. The spine is
11.832 um high; the upper row starts on a multiple of 0.192 um, the common
multiple of the M4 and M6 pitches, so that the engines' pins land on the top's
tracks. The hub is 24.9 um wide rather than sized by its 986 um2 of cells. The 162
south-edge pins are on M7, nine tracks (0.576 um) apart, centred under the
hub over E3 and E4, with a slot skipped wherever a pin would come within two
tracks of an M7 supply strap, since over an engine a port net has only M7 to
climb on. The global router halves M7 over an engine, since M7 is
the layer above the engine's obstructions, and at three or five tracks apart
the pins filled the columns that it left and their nets jogged along the south
edge. A band running from the hub eastward only loaded the spine towards T2
instead. Each port net climbs straight up on M7 from its pin to its buffer in
the spine, so the route stage lifts the south pins to the spine for the global
route and gives each net that M7 column as its guide.

The two clock ports are on the notch's vertical edge, just above the spine,
below the jet port. Each drives a few um of wire to its root buffer in the
spine. On the south edge a clock port drove 130 um of M7 over E4 before its
first buffer, with 216 ps of slew there. The core clock's trunk runs from the
root along the spine and into each channel, with a BUFx12 repeater 12 um
from the root and then at most every 90 um, to one tap for each fence and one
for each pair of engines facing each other in a row. Every branch starts at
the root, so the first repeaters keep the root's own net short. Register taps are padded with buffers so that the top's
registers see the engines' pin arrival plus the engines' own insertion
(202 ps at SS, 129 ps at FF).

With the engine abstract of the first placement (128.2 x 128.5 um) the
bounding box is 819.3 x 268.9 um (220,284 um2), and the notch 513.2 x
128.5 um, 29.9% of the box. We keep the smaller hub rather than a whole engine
tile, which would make the notch a quarter at about 20% utilization of the
hub (design review R11).

The spine is the top's only horizontal route. Its load is counted before
placement by ``flow/tagger/spine_load.tcl``, as nets that cross each vertical
cut, against the free M4 and M6 tracks of the 11.8 um spine after the global
router's 25% reserve (304 tracks; M2 adds 199). The first count gave 204, 390,
451 and 342 nets for the stretches west strip to T1, T1 to hub, hub to T2 and
T2 to T3. The stretch from the hub to T2 carried the results and read data of
channel 2 and channel 3 side by side; those are merged at T2 (design review
R10).

Power
~~~~~

The engine has M1 and M2 rails, M5 and M6 straps at 2.7 um over the core and
the macros, and its power pins on M6. The macros draw most of the engine's
power (a bank about 13 mA at 0.7 V), on M4 supply bars, so each macro has M5
straps of its own at 1.08 um that meet every bar several times. With straps at
5.4 um the first routed engine dropped 2.1% at a bank. The top has straps on M7, M8 and M9 and drops to the
engines' M6 pins through M7. Bumps are 16 um pads on a 40 um grid for each
rail, the two rails offset by half a pitch, each landing on two M9 straps at
several points, and one bump for each rail over each pair of back-to-back
weight macros. ``flow/tagger/bumps.tcl`` writes the feed points for the IR
analysis. The IR budget is 2.5% for the top and 0.5% inside the engine.

Budgets
-------

Every engine pin is registered on both sides, so each budget covers a
register in the top's channel, its wire into the pin band and the engine's
own input buffer. The top takes 60% of the period and the engine 40%: input
and output delays of the engine are 533 ps, with minimum delays of 0. At the
first engine placement the worst input path inside the engine took 208 ps
(``cfg_*`` through their capture enables, 98 ps of slack) and the worst output
path 262 ps (``scan_out[3]``, 67 ps of slack). The top's side, a channel
register beside the band and at most 30 um of wire, is estimated at 150 to
200 ps of its 533 and is measured by the flat timing of the assembled
tagger, which fails where the top's side of any engine port is over its
budget.

The scan outputs are the exception. Each leaves through a lockup latch that
opens on the falling edge, at about 590 ps at SS, so in ``func`` a scan output
has 250 ps outside. That covers the wire to the next engine's scan input and
that engine's input buffer to its first scan flop. In ``shift`` every engine
port has 4 ns outside, as the top's ports do.

The top's port budgets are the specification's: tracks 445 ps, jets 315 ps,
tagged jets 400 ps and the register port 4 ns, against the mean clock arrival
at the port registers.

Outlines and RTL freeze
-----------------------

The RTL of both levels is frozen. The engine's runs called for no change to
its logic: the routed engine met every sign-off check, and what its runs
asked for (lockup latches, the tie net of the scan outputs, the grid over the
macros, one scan flop in RVT) is in the flow. The first change after the
engine's freeze was for a failing test: the tagger's gate simulation from
random starts failed on the engine's checks before the first reset, so in
simulation every RTL check is armed by a reset seen for 8 cycles
(``djt_check_arm``), and synthesis reads the engine's checks as they were. Three later failing tests changed the
engine's configuration and network logic (the hold register kept through a
core reset, ``CONE_R2`` held to the 128-unit border band, and a waiting jet
started before the next weight access), so the engine's netlist differs from
the frozen one and both levels are laid out again for it.

The top's global route converged with the broadcast as it is (one copy of each
broadcast for each mouth), and its detailed route completed without router
violations (run T12), so its RTL is frozen as well. Its runs called for changes in the
flow only: synthesis keeps the state machines' encoding, so that the sign-off
can match the ingress and hub state registers to the RTL.

The outlines for the limits:

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - engine
     - core, from 54% utilization of the synthesized cells, with 2% for repair
       and 2% for the clock tree
     - 122.310
     - 122.310
     - 14,959.7
   * - engine
     - die, the core and a margin of 1.08 um
     - 124.470
     - 124.470
     - 15,492.8
   * - tagger
     - die, an L with channels of 11.988 um; bounding box 207,832 um2, notch
       29.9%
     - 796.932
     - 260.790
     - 145,773

Later RTL changes need a reason from a report, a review or a failing test.
