Interface of the displaced-track jet tagger
===========================================

The tagger ``djt_tagger`` takes two 96-bit track streams and one 64-bit jet
stream, scores every jet for displaced tracks and sends one 64-bit tagged-jet
word for each scored jet. A register port on its own clock loads weights,
biases and thresholds. This note gives everything that can be seen at the
ports and registers of the tagger and of its partition ``djt_engine``. The
plan (Tagger plan) says how it is built.

All bit fields are given as ``[msb:lsb]``. Numbers with ``0x`` are hexadecimal.
"Cycle" means a cycle of ``clk`` unless ``reg_clk`` is named.

Ports of the tagger
-------------------

Every port on ``clk`` is sampled and driven on its rising edge. A transfer on
a valid/ready interface happens in each cycle in which both are high. A
source may drop valid before its word is taken, and the word is then not
transferred.

============================ ===== ======= ==========================================
Port                         Dir   Clock   Meaning
============================ ===== ======= ==========================================
``clk``                      in            core clock, 1.125 GHz
``rst_n``                    in            core reset, active low, asynchronous
``reg_clk``                  in            register clock, 100 MHz, asynchronous to ``clk``
``reg_rst_n``                in            register-domain reset, active low, asynchronous
``trk0_valid``               in    clk     track word on stream 0
``trk0_ready``               out   clk     stream 0 can take a word
``trk0_data[95:0]``          in    clk     track word (Track word)
``trk1_valid``               in    clk     as stream 0
``trk1_ready``               out   clk
``trk1_data[95:0]``          in    clk
``jet_valid``                in    clk     jet word
``jet_ready``                out   clk
``jet_data[63:0]``           in    clk     jet word (Jet word)
``tag_valid``                out   clk     tagged-jet word
``tag_ready``                in    clk
``tag_data[63:0]``           out   clk     tagged-jet word (Tagged-jet word)
``reg_req``                  in    reg_clk register request, held until acknowledged
``reg_we``                   in    reg_clk 1 for a write
``reg_addr[15:0]``           in    reg_clk word address (Register map)
``reg_wdata[31:0]``          in    reg_clk write data
``reg_ack``                  out   reg_clk one-cycle acknowledge
``reg_rdata[31:0]``          out   reg_clk read data, valid while ``reg_ack`` is high, else 0
``scan_en``                  in            scan shift enable, 0 in functional use
``scan_in[4:0]``             in            scan inputs; chains 0 to 3 on ``clk``, chain 4 on ``reg_clk``
``scan_out[4:0]``            out           scan outputs
============================ ===== ======= ==========================================

``trk*_ready`` and ``jet_ready`` depend only on registers of the tagger, never
on a valid in the same cycle. ``tag_valid`` and ``tag_data`` are driven from
registers. Once ``tag_valid`` is high it stays high, with ``tag_data``
unchanged, until the word is taken.

Word formats
------------

Track word
~~~~~~~~~~

Both track streams carry the same word. Signed fields are two's complement.

========= =========== ==================================================
Bits      Field       Meaning
========= =========== ==================================================
[95]      ``eoe``     1: end-of-event word, which carries no track
[94:87]   ``event``   event tag, counting up by one for each event, modulo 256
[86:75]   ``phi``     azimuth, unsigned, 4096 units for the full circle
[74:63]   ``eta``     pseudorapidity, signed
[62:47]   ``pt``      transverse momentum, unsigned
[46:33]   ``d0``      transverse impact parameter, signed
[32:19]   ``z0``      longitudinal impact parameter, signed
[18:11]   ``sig``     impact-parameter significance, unsigned
[10:3]    ``qual``    track quality, unsigned
[2:0]     ``hits``    hit-pattern code, unsigned
========= =========== ==================================================

In an end-of-event word only ``eoe`` and ``event`` are read. Every event ends
with exactly one end-of-event word on each stream, an event without tracks too.
The tracks of an event come before its end-of-event word, and the events come
in order on each stream.

Jet word
~~~~~~~~

========= =========== ==================================================
Bits      Field       Meaning
========= =========== ==================================================
[63]      ``eoe``     1: end-of-event word, which carries no jet
[62:55]   ``event``   event tag
[54:48]   ``index``   jet number within the event
[47:36]   ``phi``     jet azimuth, as for tracks
[35:24]   ``eta``     jet pseudorapidity, signed
[23:8]    ``pt``      jet transverse momentum, unsigned
[7:0]     ``nconst``  number of jet constituents
========= =========== ==================================================

In an end-of-event word only ``eoe`` and ``event`` are read, and the word
goes to the engines as it came. The jet stream ends every event with one end-of-event word, also an event with no jets.

Tagged-jet word
~~~~~~~~~~~~~~~

========= =========== ==================================================
Bits      Field       Meaning
========= =========== ==================================================
[63]      ``tag``     1 when ``score`` is at least the threshold of the jet's sector
[62:55]   ``event``   event tag of the jet
[54:48]   ``index``   jet number, copied from the jet word
[47:32]   ``pt``      copied from the jet word
[31:16]   ``score``   network output, signed
[15:8]    ``nconst``  copied from the jet word
[7:1]     ``ntrk``    tracks inside the cone, saturating at 127
[0]       ``trunc``   1 when the jet's page dropped tracks (Bank write)
========= =========== ==================================================

Track trim and sector
---------------------

Each track is cut to a 64-bit engine word. The five feature bytes are the
network's inputs for that track, and their concatenation is its sort key.

========= =========== ==================================================
Bits      Field       Source in the track word
========= =========== ==================================================
[63:52]   ``phi``     ``phi``
[51:40]   ``eta``     ``eta``
[39:32]   ``sig``     ``sig``
[31:24]   ``pt8``     ``min(pt >> 4, 255)``
[23:16]   ``d08``     ``min(abs(d0) >> 2, 255)``
[15:8]    ``z08``     ``min(abs(z0) >> 4, 255)``
[7:0]     ``qual``    ``qual``
========= =========== ==================================================

``hits`` is folded into the quality byte: when ``hits`` is 0 (no hit pattern)
the ``qual`` byte is forced to 0, so such a track never outranks a real one of
equal significance and momentum.

The sector of a track is ``phi[11:9]`` (eight sectors of 512 units). A track
whose offset ``phi[8:0]`` is below 128 also goes to the sector below (modulo
8), and one whose offset is 384 or more also goes to the sector above. The
sector of a jet is its ``phi[11:9]``.

Event flow
----------

The tagger takes events in order. Each engine holds two pages, one for each
event parity (``event[0]``). A page is free, filling, closed (both streams
have ended its event) or in use (its jets are being scored). The ingress admits
the first word of event N on either stream only when the page of N's parity is
free at the ingress. It marks that page busy and clears the mark once every
engine has released the page. So at most two events are in the engines at
once, and a stream stalls (its ready falls) at the first word of event N+2
until event N has been released everywhere.

Jets of event N wait in their engine's queue until N's page is closed. The
end-of-event word of the jet stream is copied as a marker to all eight
engines. A marker waits at the head of the queue until the page of its event
is closed and every earlier jet of that event has been gathered. It then frees
the page. A page is matched to jets and markers by the full 8-bit event tag.

A jet or marker whose event is older than a closed page of its engine
(``(tag_page - tag_jet) mod 256`` in 1 to 127 for a closed page, and no closed
page with the jet's tag) is dropped and counted in ``JET_DROPS``. This happens
only after a core reset.

Bank write
~~~~~~~~~~

An engine takes each track of its sector and of the borders that point at it.
A page records the low two bits of the event tag of the first beat that opens
it. A later beat for that page with other low bits belongs to another event
of the same parity. The event gate prevents this, and such a track is
dropped and counted in ``TRACK_DROPS``, and such an end-of-event beat is
ignored. A track for a page that is already closed is also dropped and counted
without setting ``trunc``, and an end-of-event beat for a closed page is
ignored. Two tracks dropped in one cycle count two.
It stores up to 64 tracks of each stream in each page; further tracks of that
stream and event are dropped, counted in ``TRACK_DROPS``, and set ``trunc`` in
the tagged words of that event's jets in that engine.

Gather and cone
~~~~~~~~~~~~~~~

For each jet, every stored track of its page is tested. With
``dphi = (phi_trk - phi_jet)`` taken modulo 4096 into -2048 to 2047, and
``deta = eta_trk - eta_jet``, a track is inside the cone when
``abs(dphi) < 1024``, ``abs(deta) < 1024`` and
``dphi*dphi + deta*deta <= CONE_R2``.

``CONE_R2`` holds at most 16384. Tracks are copied to the neighbouring sector
only within 128 phi units of the border (Track trim and sector), so 16384 (a
radius of 128) is the largest cone that the tagger delivers completely. A
write whose field [20:0] is larger stores 16384, and a read returns the
stored value.

Track selection
~~~~~~~~~~~~~~~

The twelve tracks of the cone with the highest sort keys are kept. The key is
the 40-bit unsigned number ``{sig, pt8, d08, z08, qual}`` (engine word bits
[39:0]). Tracks with equal keys have equal network inputs, so the selection
and the score do not depend on the order in which tracks arrived. Rank 0 holds
the highest key. Ranks without a track have all five features 0.

Network
~~~~~~~

The network has 60 inputs, two hidden layers of 16 and one output. Input
``x[5*r + f]`` is feature ``f`` of rank ``r``, with f = 0 ``sig``, 1 ``pt8``,
2 ``d08``, 3 ``z08``, 4 ``qual``, each read as unsigned 0 to 255. Weights are
signed 8-bit, biases signed 16-bit.

::

    a1[j] = BIAS1[j] + sum(i = 0..59)  W1[j][i] * x[i]        j = 0..15
    h1[j] = clip(a1[j] >>> S1, 0, 255)
    a2[k] = BIAS2[k] + sum(j = 0..15)  W2[k][j] * h1[j]       k = 0..15
    h2[k] = clip(a2[k] >>> S2, 0, 255)
    a3    = BIAS3    + sum(k = 0..15)  W3[k]    * h2[k]
    score = clip(a3 >>> S3, -32768, 32767)

``>>>`` is an arithmetic shift right (rounding towards minus infinity). The
sums are exact (they fit 24 bits).

The tagged-jet word's ``tag`` is 1 when ``score >= THRESHOLD[sector]``, with
both read as signed 16-bit numbers.

Order of tagged-jet words
~~~~~~~~~~~~~~~~~~~~~~~~~

Each engine scores its jets in the order in which they arrived, and its results
leave the tagger in that order. The order between results of different engines
is free. Each scored jet gives exactly one tagged-jet word.

Register port
-------------

The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` and holds all four until ``reg_ack`` is high for one cycle. The
access is complete in that cycle, and ``reg_rdata`` holds the read data (0 for
a write). A new request may be presented in the next cycle. An access takes at
least five ``reg_clk`` cycles. An access to the weights of an engine can wait
for that engine's network (Weights); it is acknowledged within 300 core cycles
plus twelve ``reg_clk`` cycles.

No register has a side effect on read. Every write stores a value and nothing
else, so writing the same value twice has the effect of one write.

Register map
~~~~~~~~~~~~

``reg_addr[15]`` selects the hub (0) or the engines (1). Unmapped addresses
read 0 and ignore writes.

Hub registers (``reg_addr[15]`` = 0):

============= ================== ==== ============ =================================================
Address       Name               Type Reset        Meaning
============= ================== ==== ============ =================================================
0x0000        ``ID``             RO   0x444A5401   identity and version
0x0001        ``STATUS``         RO   see text     [0] aligned: the streams have been realigned after reset
0x0002        ``REALIGN_DROPS``  RO   0            words dropped while realigning, saturating at 0xFFFF
0x0008 + s    ``THRESHOLD[s]``   RW   0x00007FFF   [15:0] signed tag threshold of sector s (s = 0..7)
============= ================== ==== ============ =================================================

Engine registers (``reg_addr[15]`` = 1): ``reg_addr[13:11]`` selects engine e
and ``reg_addr[9:0]`` is the local address. A write with ``reg_addr[14]`` = 1
goes to all eight engines and is acknowledged once all have taken it. A read
ignores ``reg_addr[14]``. Addresses with ``reg_addr[10]`` = 1 are unmapped.

============= ================ ==== ====== ===========================================================
Local         Name             Type Reset  Meaning
============= ================ ==== ====== ===========================================================
0x000-0x1FF   ``WEIGHT``       RW   kept   weight words (Weights)
0x200 + j     ``BIAS1[j]``     RW   0      [15:0] signed (j = 0..15)
0x210 + k     ``BIAS2[k]``     RW   0      [15:0] signed (k = 0..15)
0x220         ``BIAS3``        RW   0      [15:0] signed
0x221         ``SHIFT``        RW   0      [3:0] S1, [7:4] S2, [11:8] S3
0x222         ``CONE_R2``      RW   16384  [20:0] squared cone radius, at most 16384 (Gather and cone)
0x230         ``TRACK_DROPS``  RO   0      tracks dropped (Bank write), saturating at 0xFFFF
0x231         ``JET_DROPS``    RO   0      jets and markers dropped as too old, saturating at 0xFFFF
0x232         ``JETS_SCORED``  RO   0      jets scored, modulo 2^16
============= ================ ==== ====== ===========================================================

Unused bits of a register read 0 and ignore writes. ``ID`` reads 0x444A5401
(``DJT`` and version 1).

A jet that is inside an engine while ``BIAS1``, ``BIAS2``, ``BIAS3``, ``SHIFT``
or ``CONE_R2`` is written may be scored with old and new values mixed. Jets
taken after the acknowledge use the new values. The tagged words of jets taken
after a ``THRESHOLD`` write is acknowledged use the new value. A word already
inside may use either, and none uses the old value after one has used the new.

Weights
~~~~~~~

Each engine keeps its weights in two 128-word by 64-bit SRAMs: macro 0 for
hidden neurons 0 to 7 and macro 1 for neurons 8 to 15. Byte b of a word of
macro m holds the weight of neuron ``8*m + b``. Byte b is bits [8b+7:8b] of
the row, so bits [7:0] of a half-word hold byte 0 or byte 4.

========== ==========================================
Row        Content of byte b of macro m (n = 8*m + b)
========== ==========================================
i = 0..59  ``W1[n][i]``
60 + j     ``W2[n][j]`` (j = 0..15)
76         ``W3[n]``
77..127    not used by the network; read and written as stored
========== ==========================================

The local address of a weight half-word is ``{0, m, row[6:0], half}``: bit 8
is the macro, bits 7:1 the row and bit 0 the half (0 for bytes 0 to 3, 1 for
bytes 4 to 7). The macros have no write mask, so the engine keeps one 32-bit
hold register. A write of a low half stores its data in the hold register
only. A write of a high half writes the whole row, with the hold register as
its low half. So a row is written low half first, then high half. Writing a
high half alone puts the last low half written to any row into that row, also
after a reset. The hold register keeps its value through both resets and is
undefined after power-up. A high-half write performed again after ``rst_n`` (a
pending access, After ``rst_n``) therefore writes the same row again. Writing a
low half alone changes no row. A read of either half reads the row from the
macro.

Weight accesses share the macros' port with the network. They are performed
only while the engine's network is idle, between two jets, so a write never
changes a weight in the middle of a jet. A pending access goes ahead of the
next network start, except that once an access has been served while a jet
waits to start, the next access waits until that jet has started. An access
therefore waits at most one network run and 8 cycles before it is performed.

The contents of the weight macros are undefined after power-up and are kept
through both resets.

Resets
------

Both resets are asynchronous at the pins and are synchronized inside.

============== ============== =========================================================================
Reset          Minimum low    What it clears
============== ============== =========================================================================
``rst_n``      40 ns          every register on ``clk``: ingress, broadcast, dispatch, merge, the core
                              half of the register bridge, all eight engines (pages free, queues
                              empty, counters and configuration registers to their reset values);
                              also the register half of the bridge, through its synchronized copy
``reg_rst_n``  40 ns          the register half of the bridge only
============== ============== =========================================================================

40 ns covers at least three ``reg_clk`` edges and 44 core edges, enough for
both synchronizers and the reset pipeline to the engines. The resets may be
asserted together or apart, at any time, and in any order.

From the fourth rising edge of ``clk`` after ``rst_n`` falls until the
tagger is ready again (below), ``trk0_ready``, ``trk1_ready`` and
``jet_ready`` are 0 and ``tag_valid`` is 0. From the fourth rising edge of
``reg_clk`` after either reset pin falls until the register half is ready
again, ``reg_ack`` is 0. The three edges before are the synchronizer's.
Nothing is taken from a port from the fourth edge on. A track or jet word taken
at one of the three edges before is lost with the reset, and a tagged-jet word
taken then is delivered.

After ``rst_n``
~~~~~~~~~~~~~~~

Tracks, jets and results inside the tagger when ``rst_n`` falls are lost. The
track and jet finders are not reset with the tagger, so after ``rst_n`` rises:

1. The ready outputs stay 0 until every engine has left reset and returned its
   jet credits, at most 64 cycles after ``rst_n`` rises.
2. Each of the three streams then drops words (ready 1) up to and including its
   next end-of-event word.
3. The tagger then looks at the event tag of the next word of each stream and
   starts at the newest of the three (modulo 256, within 127). A stream whose
   next event is older drops whole events until it reaches that event. Each
   stream's skid buffer takes up to two words and then holds them (ready 0)
   while the tagger waits for the heads of all three. Every word dropped in
   steps 2 and 3 counts in ``REALIGN_DROPS``.
4. ``STATUS[0]`` rises and normal operation starts with that event. Every jet
   of that and later events gives a tagged-jet word.

Configuration registers are back at their reset values after ``rst_n``, and
must be written again. The weight macros keep their contents.

A register access pending when ``rst_n`` falls is not lost: the requester still
holds ``reg_req``, and the access is performed once the core has left reset.
It may also have been performed before the reset, which has no other effect
because writes are idempotent. The access is acknowledged once, after the
reset. An access acknowledged at one of the three ``reg_clk`` edges after
``rst_n`` falls was performed before the reset.

After ``reg_rst_n``
~~~~~~~~~~~~~~~~~~~

An access in flight when ``reg_rst_n`` falls is dropped on the register side
and is not acknowledged. If the core side had already started it, the core
side completes it (a write then takes effect) and discards its response. The
register side takes no new request until the core side is idle, so a late
response is never taken for a new request. A request still held when
``reg_rst_n`` rises is taken as a new access and acknowledged once. Traffic on
the track, jet and tagged-jet ports goes on unaffected.

Latency and throughput
----------------------

============================================================= =========================
Path                                                          Cycles
============================================================= =========================
``trk*_data`` taken to the bank write in the farthest engine  at most 8
an engine's ``score_valid`` to ``tag_valid``                   at most 6, with ``tag_ready`` high
============================================================= =========================

An engine finishes a jet at most every 253 cycles while its queue holds jets of
closed pages, whatever the size of the pages, so each sector can score at least
two jets in each 506-cycle event. This holds with weight accesses too, since
they delay a network start by at most 8 cycles in all. The measured interval
is given in the plan (Tagger plan, Throughput).

Ports of the engine
-------------------

The engine ``djt_engine`` is the hardened partition. Every input is registered
at the pin inside the engine, and every output leaves from a register.

======================== ===== =====================================================================
Port                     Dir   Meaning
======================== ===== =====================================================================
``clk``                  in    core clock
``rst_n``                in    synchronous reset, active low, held for at least 8 cycles
``sector_id[2:0]``       in    the engine's sector, constant
``bc0_valid``            in    broadcast beat of stream 0, taken in every cycle in which it is 1
``bc0_data[71:0]``       in    broadcast word (below)
``bc1_valid``            in    as stream 0
``bc1_data[71:0]``       in
``page_release[1:0]``    out   bit p toggles when the engine frees page p
``jet_valid``            in    jet or marker, taken in every cycle in which it is 1
``jet_data[63:0]``       in    jet word; ``eoe`` = 1 is a marker
``jet_credit``           out   one-cycle pulse for each jet queue entry that becomes free
``score_valid``          out   result beat
``score_data[62:0]``     out   bits [62:0] of the tagged-jet word while ``score_valid`` is 1, else 0
``score_credit``         in    one-cycle pulse for each result that the top has passed on
``cfg_valid``            in    one-cycle pulse that starts a register access. ``cfg_we``, ``cfg_addr``
                               and ``cfg_wdata`` are read in the cycle of ``cfg_valid``.
``cfg_we``               in    1 for a write
``cfg_addr[9:0]``        in    local address
``cfg_wdata[31:0]``      in    write data
``cfg_ack``              out   one-cycle pulse that ends the access
``cfg_rdata[31:0]``      out   read data while ``cfg_ack`` is 1, else 0
``scan_en``              in    scan shift enable
``scan_in[3:0]``         in    scan inputs
``scan_out[3:0]``        out   scan outputs
======================== ===== =====================================================================

The broadcast word is the engine word with eight bits of routing above it:

========= ================ ======================================================
Bits      Field            Meaning
========= ================ ======================================================
[71]      ``eoe``          end-of-event beat; [7:0] then hold the full event tag, and [68:8] are 0
[70:69]   ``event[1:0]``   low bits of the event tag
[68:66]   ``sector``       sector of the track
[65]      ``up``           also for sector + 1
[64]      ``down``         also for sector - 1
[63:0]    engine word      (Track trim and sector)
========= ================ ======================================================

Every engine takes every end-of-event beat. The engine's flow control:

- Jets. The queue holds 8 entries. After reset the engine sends 8
  ``jet_credit`` pulses. The top sends a jet or marker only against a credit,
  and the engine returns one when the entry leaves the queue.
- Results. The engine starts with 2 result credits. It sends a result only with
  a credit and only in its own slot, a cycle in which its cycle count since
  reset, modulo 8, equals ``sector_id``. The count is 0 in the cycle after the
  first rising edge at which the engine samples ``rst_n`` high. Every engine leaves reset in the same
  cycle, so two engines never send in one cycle. The top returns a credit for
  each result that leaves the tagger.
- Tracks. Beats of the next event of page p may reach the pins once
  ``page_release[p]`` has toggled.
- Configuration. One access at a time: ``cfg_valid`` is followed by exactly one
  ``cfg_ack``, and the next ``cfg_valid`` comes after it.

A beat on ``bc*`` reaches its bank write on the second rising edge after it is
at the engine's pins.
