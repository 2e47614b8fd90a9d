.. ============================================================================
.. interface.rst
.. Ports, formats and registers of roi_preselector
.. ============================================================================

=======================================
ROI Hit Preselector: Interface
=======================================

The block ``roi_preselector`` takes eight hit streams from the front-end
deserializers, windows from the trigger interface and register accesses from
the register ring. It returns selected hits on the uplink to the serializer.
Everything seen at the ports and through the registers is defined here. The
parameter ``WINDOWS`` (N below) is the number of windows per event, 12 in the
delivered configuration.

1 Ports
=======

The ports are listed in the table below, side by side as they leave the
block. Every data input is driven by ``sky130_fd_sc_hd__buf_4`` and every
output is loaded with 20 fF.

=================== === ===== =============== ========================================
Port                Dir Width Clock           Function
=================== === ===== =============== ========================================
``hit_data``        in  128   clk_half_out    stream s on bits 16s+15 to 16s
``hit_valid``       in  8     clk_half_out    one word of stream s this clk_half cycle
``clk_half_out``    out 1                     exported clk_half, to the deserializers
``clk_core``        in  1                     core clock, 75 MHz; scan clock in shift
``rst_core_n``      in  1     async           core reset, active low
``scan_en``         in  1     static          scan shift enable
``test_mode``       in  1     static          test mode: bypasses dividers and resets
``scan_in``         in  8                     scan chain inputs
``scan_out``        out 8                     scan chain outputs
``seed_data``       in  32    clk_core        seed word
``seed_valid``      in  1     clk_core        seed word valid
``seed_ready``      out 1     clk_core        seed word taken when valid and ready
``up_data``         out 64    clk_quarter_out uplink word
``up_valid``        out 1     clk_quarter_out uplink word valid
``clk_quarter_out`` out 1                     exported clk_quarter, to the serializer
``clk_ring``        in  1                     register ring clock, 10 MHz
``rst_ring_n``      in  1     async           ring reset, active low
``ring_in_data``    in  8     clk_ring        ring byte in
``ring_in_valid``   in  1     clk_ring        ring byte in valid
``ring_out_data``   out 8     clk_ring        ring byte out
``ring_out_valid``  out 1     clk_ring        ring byte out valid
=================== === ===== =============== ========================================

The port timing is given in the next table. Hit and uplink delays count from
the exported clock's pin, seed delays from the mean clock arrival at the seed
registers.

============================= ========================== ========================
Ports                         Reference                  Delay (ns)
============================= ========================== ========================
``hit_data``, ``hit_valid``   rising ``clk_half_out``    1.0 min, 10.7 max, input
``seed_data``, ``seed_valid`` clk_core                   6.7 input
``seed_ready``                clk_core                   6.7 output
``up_data``, ``up_valid``     rising ``clk_quarter_out`` 24.0 output
``ring_*``                    clk_ring                   40.0 input and output
============================= ========================== ========================

2 Clocks and resets
===================

2.1 Clocks
----------

``clk_core`` runs at 75 MHz (13.333 ns). ``clk_half`` (37.5 MHz) and
``clk_quarter`` (18.75 MHz) are divided from it. Both rise on a rising edge
of ``clk_core``, and every rising edge of ``clk_quarter`` is also a rising
edge of ``clk_half``. ``clk_half_out`` and ``clk_quarter_out`` carry the two
divided clocks to the deserializers and the serializer. ``clk_ring`` (10 MHz)
is asynchronous to the others.

Core cycles are counted in rising edges of ``clk_core``. A clk_half cycle is
two core cycles and a clk_quarter cycle four.

2.2 Resets
----------

Both resets are active low and asserted asynchronously. Each is released
inside the block through a two-stage synchronizer in every clock domain that
it resets. The effect of each reset alone is given in the next table.

============== ================================================================
Reset          Effect
============== ================================================================
``rst_core_n`` clears the clk_core, clk_half and clk_quarter logic, the window
               table descriptors, the rings' pointers and the registers. The
               dividers finish their current clk_quarter period and then hold
               ``clk_half_out`` and ``clk_quarter_out`` low, so no short pulse
               leaves the block. They restart two to three core cycles after
               release, with both clocks rising together. The stop and
               restart hold for a core reset that is low on at least four
               rising edges of ``clk_core``, as a reset of five core cycles
               always is. After a shorter one the divided clocks may run on
               without a pause. Hit words on the first two rising edges of
               ``clk_half_out`` after release are discarded.
``rst_ring_n`` clears the ring node. Ring bytes are taken again from the third
               rising ``clk_ring`` edge after release. A byte taken on that
               edge starts a packet if ``ring_in_valid`` was low on the edge
               before. Otherwise the run under way is dropped up to its first
               cycle with ``ring_in_valid`` low, and the next byte starts a
               packet. Dropped bytes cause no access and leave as idle cycles
               (``ring_out_valid`` low, ``ring_out_data`` 0).
============== ================================================================

A low pulse of 1 ns or longer on either reset resets every domain in its
row. Inside the block each reset pin clears only the synchronizer flops of
its domains. Their low pulse width at ss, 100 C, at the fall slew of each
pin and with the pin's fall and rise delays from the port, asks for at
most 0.889 ns at ``rst_core_n`` (the clk_core synchronizer) and 0.625 ns at
``rst_ring_n`` (run 28, ``make reset-pulse``). A shorter pulse may leave
some domains running.

While a port's logic is in reset the port takes nothing: ``seed_ready`` is
low, hit words are discarded and ring bytes are dropped. Each reset must be
asserted while both ``clk_core`` and ``clk_ring`` run, because each side of
the register handshake tells the other side of its reset (section 7.4).

After the core reset each decoder discards hit words until the first
crossing header of its stream. Windows and module map entries are not
cleared, because they live in SRAM. No reset changes a module map entry. A
module map write under way when the core reset is asserted changes its own
entry in both copies or in neither, and no other entry. The module map must
be written again after power-up.

3 Hit streams
=============

3.1 Stream words
----------------

Each stream delivers at most one 16-bit word per clk_half cycle. A word is
captured on the rising edge of ``clk_half`` where its ``hit_valid`` bit is
high. Bits 15 and 14 give the word's kind, as listed below.

========== =============== =========================================
Bits 15:14 Kind            Fields
========== =============== =========================================
0x         hit             row [14:9], column [8:3], size [2:0]
10         module header   module [7:0]; bits 13:8 are ignored
11         crossing header crossing tag [7:0]; bits 13:8 are ignored
========== =============== =========================================

A crossing header starts crossing T of its stream. The hits that follow
belong to T until the next crossing header. A module header sets the module
of the hits that follow, in this and later crossings. After reset the module
is 0. Hit words before the first crossing header after reset or after the
stream is enabled are discarded. Module headers are taken at any time while
the stream is enabled.

3.2 The 32-bit hit
------------------

The decoder expands a hit word into the 32-bit hit below. The size field is
the word's three size bits with a zero above them.

===== ====== =============================================
Bits  Field  Content
===== ====== =============================================
31:24 tag    crossing tag of the stream's current crossing
23:16 module current module
15:10 row    local row
9:4   column local column
3:0   size   cluster size
===== ====== =============================================

3.3 Crossing tags
-----------------

Tags are eight bits and wrap. Tag a is newer than tag b when (a - b) mod 256
lies in 1 to 127, and older when it lies in 128 to 255. Each stream's tags
are expected to increase by one per crossing. A stream may skip tags. A
crossing header with tag a that is not newer than the stream's newest
crossing b is a jump: it is taken as (a - b) mod 256 crossings on, 128 to
255, or 256 when a equals b, so every crossing that the stream holds is
dropped (rule 2 of section 5.2).

The block's newest crossing is the newest crossing that any stream has
announced since the core reset. A header of a stream that holds a crossing
and is not aged lies at the stream's newest crossing plus the header's
distance from it: 1 to 127 crossings on for a newer tag, 128 to 256 for a
jump. It moves the block's newest crossing to that place where the place
lies beyond it. So a jump of a stream whose newest crossing lies L
crossings behind the block's newest moves the block's newest by the jump's
distance less L, where that is positive, up to 256 crossings, to the
jump's tag. Any other header, of a stream that holds no crossing or is
aged, moves the block's newest crossing to the header's tag where that tag
is newer, by at most 127. A header of such a stream that is not newer
places the stream behind the block's newest crossing by the tag rule, 0 to
128 crossings, so one 128 behind leaves the stream aged. Headers of
several streams move the block's newest crossing to the furthest place
that they announce, whichever counts first: a jump that every stream
announces moves it once, and a stream that catches up in one jump with the
other streams' header of the same crossing leaves it at that crossing. A
jump that moves the block's newest crossing by 128 or more leaves the
crossings that the other streams hold 128 or more behind it, and they are
dropped, so one stream's jump drops the crossings of every stream that was
level with it. A header counts for it within 11 core cycles of its
capture. Every crossing held by any stream ages against it, and a crossing
128 or more behind it is dropped, because its tag can no longer be told
from the same tag one wrap later. The block learns of new crossings only
from crossing headers, so crossings that no stream announces do not age
anything.

3.4 Stream control
------------------

A stream whose bit in ``stream_enable`` is 0 is disabled. Its words are
discarded, the crossings, hits and loss range that it holds are discarded
with no loss counted, and it has finished every crossing (section 5.2). An
enabled stream that delivers no word for 512 core cycles is silent. A
silent stream still passes the hits that it holds of the event's crossing,
and has then finished the event. It stays silent until the fourth rising
clk_core edge after its next word is captured, and its ``stream_silent``
bit is set while it is silent. The ``stream_silent`` bit of a disabled
stream is 0.

A silent stream keeps the crossings, hits and loss range that it holds
when its silence ends. Its crossings age against the block's newest
crossing like those of any other stream (section 3.3). After a disable, and
after every crossing of a stream has aged out (rule 2 of section 5.2), hit
words before the stream's next crossing header are discarded.

4 Seed port
===========

4.1 Handshake
-------------

A seed word is taken on a rising edge of ``clk_core`` where ``seed_valid``
and ``seed_ready`` are both high. ``seed_ready`` comes from a register. It is
low during reset and while the next word would start an event and no table
slot is free.

4.2 Event framing
-----------------

Each event is a start word followed by exactly as many window words as the
start word gives. The word after the last window starts the next event, and
the first seed word after a core reset is a start word. The start word is
listed below. Bits not listed are ignored.

==== ===== ===========================================
Bits Field Content
==== ===== ===========================================
12:8 count number of window words that follow, 0 to 31
7:0  tag   crossing tag of the triggered crossing
==== ===== ===========================================

A window word holds four inclusive bounds, as listed in the next table.

===== ======== ==================
Bits  Field    Content
===== ======== ==================
31:24 eta_low  lowest global eta
23:16 eta_high highest global eta
15:8  phi_low  first global phi
7:0   phi_high last global phi
===== ======== ==================

A hit lies in a window when eta_low <= eta <= eta_high, and either
phi_low <= phi <= phi_high, or, for a window with phi_low > phi_high, which
wraps through zero, phi >= phi_low or phi <= phi_high. A window with
eta_low > eta_high matches nothing. Window i of an event is seed i. Windows
beyond the first N are taken and discarded.

4.3 Table slots
---------------

The window table holds 256 windows in slots of S = 2^ceil(log2 N) windows,
so it holds 256/S events (16 events for N = 12 or 16). One slot is taken by each
start word and freed when the window loader has read the event. With every
slot taken, ``seed_ready`` stays low until a slot is freed.

4.4 Event order
---------------

Events are processed and sent in the order of their start words. An event
whose tag is not newer than the tag of the event before it is stale. A stale
event is processed like any other, but no stream reads or skips a crossing
for it, so it finds no hits and sends none, and it leaves the loss ranges as
they are. Hits of its crossing that a stream still holds are skipped by the
next event that is not stale (rule 3 of section 5.2). Its header and
closing slots carry the stale flag. The first event after reset is never
stale.

5 Selection
===========

5.1 Normal operation
--------------------

Each lane serves a pair of streams (lane l serves streams 2l and 2l+1) and
keeps their recent hits in two rings of 256 entries. The block works on one
event at a time per stream. For event E with crossing T, each stream
discards its hits older than T, passes its hits of T to the compare stage
and has finished E when it has announced a crossing newer than T and holds
no hit of T. A lane reads at most one hit per core cycle, from either of its
streams.

Each hit of T is converted to global coordinates with the module map:
eta = (eta base + row) mod 256 and phi = (phi base + column) mod 256. It is
then compared with the N windows of E. A hit that lies in window i is
written into seed queue i, once for each window in which it lies. A hit in
no window is dropped.

The packer sends each event as a header slot, the event's hits in seed
order, and a closing slot (section 6).

5.2 Ordering rules
------------------

The rules below decide every case in which requests meet.

1. A ring that is full overwrites its oldest hit with the new one and counts
   a loss. A ring is full at 255 entries, so a write never lands on the
   entry under read.
2. Each ring keeps up to eight crossing records (tag and start address). A
   crossing header that finds eight records drops the oldest crossing and
   its hits, and counts a loss. A crossing whose tag lies 128 or more
   behind the stream's newest crossing or behind the block's newest
   crossing (section 3.3) is dropped the same way. When the stream's newest
   crossing itself lies 128 or more behind the block's newest, no event
   reads the stream's crossings. They are dropped one per core cycle, the
   last one is emptied with a loss counted if it holds a hit not yet read,
   and the stream's hit words are discarded until its next crossing header.
   A crossing header that is not newer than the newest crossing, or that
   comes while the stream's newest crossing lies 128 or more behind the
   block's newest, drops every crossing held the same way, one per core
   cycle, and no event reads them meanwhile. Where such a header is a jump,
   the block's newest crossing moves to the jump's place (section 3.3), and
   the crossings of every other stream that then lie 128 or more behind it
   are dropped as above.
3. A stream starting event E skips every crossing older than T in one core
   cycle per crossing, without reading the hits. For a stale event it skips
   nothing.
4. A stream may start event E only when E's windows are loaded and the
   packer has closed event E-2. Two streams of one lane may be on different
   events, so the hits of event E+1 from one stream can pass while the
   other stream is still on E.
5. The window loader loads E+2 into E's bank only after every lane has
   passed the end of E through the compare stage.
6. A seed queue takes up to four hits in one core cycle, in lane order.
   Entries of the event after the packer's current one may take at most
   four places of a queue, so the current event can always use the rest.
   The hit of lane l fits a queue when the counted hits that the lower
   lanes offer to that queue, plus one, fit its free places and, for a hit
   of the next event, the places left to that event. A lower offer is
   counted whether or not it is written, except an offer of the next event
   that does not fit the queue itself. The free places are counted at the
   start of the core cycle, so a place that the packer frees in that cycle
   is not written before the next one. A hit is written into all the
   queues it lies in, or into none. A lane whose hit is not written keeps
   it and tries again in the next cycle. The other lanes go on.
7. Within a queue, the packer takes the oldest entry of its current event.
   Entries of one event leave a queue in the order in which they came.
8. A module map write, and a module map read from the ring, take one core
   cycle in which no lane reads a hit.
9. A seed write into the table and a window loader read never meet on an
   address, because the loader reads only complete events.

5.3 Losses
----------

Each stream records the oldest and the newest tag of the hits it has lost
by ring overwrite or by a dropped crossing. An event whose crossing lies in
a stream's range, when the stream finishes the event, closes with the loss
flag. A lost crossing whose tag lies 128 or more behind the stream's newest
crossing or behind the block's newest crossing, or that a header not newer
than the newest dropped (rule 2 of section 5.2), counts in ``loss_count``
but does not enter the range, because its tag cannot be told from the same
tag one wrap later. A range is cleared when its stream finishes an event
that is not stale and whose crossing is not older than the range's newest
tag, or when the stream's newest crossing or the block's newest crossing
lies 128 or more beyond the range's newest tag, which a jump of the stream
always brings (section 3.3). Its oldest tag is moved up
so that the range never spans 128 tags or more.

A stream that loses a crossing of the event's tag while it is on that event
(the event is ready for it under rule 4 of section 5.2 and is not stale)
also flags the event, whatever the range takes. This holds for a crossing
dropped by a header that is not newer than the newest only when the event
was ready before that header, because an event of the same tag that
becomes ready later belongs to the crossing one wrap on.

5.4 Latency
-----------

A hit reaches its seed queue at most 12 core cycles after the rising
``clk_core`` edge at which its port register captured it, when its event's
windows are loaded at capture and its lane carries no backlog. A backlog is
left by a full queue, a module map access, a wait for windows, or a stream
that was silent. The delivered design writes the queue 10 core cycles after
capture for the first stream of a lane and 11 for the second.

6 Uplink
========

6.1 Words and slots
-------------------

The uplink sends one 64-bit word per clk_quarter cycle at most. A word is
valid at the rising edge of ``clk_quarter_out`` where ``up_valid`` is high.
Each word has two 32-bit slots, the first in ``up_data[31:0]`` and the
second in ``up_data[63:32]``. The slot codes are listed in the next table.

========== =====================================================================================
Bits 31:24 Slot
========== =====================================================================================
0 to N-1   hit of seed [31:24]: module [23:16], row [15:10], column [9:4], size [3:0]
0xF0       header: stale [9], loss seen so far [8], crossing tag [7:0]
0xF1       closing: hit slots of the event mod 256 [23:16], stale [9], final loss [8], tag [7:0]
0xFF       empty; bits 23:0 are 0
========== =====================================================================================

Bits not named in the table are 0.

6.2 Event sequence
------------------

An event is sent as its header in the first slot of a new word, its hits,
and its closing slot. The hits are taken one at a time, round robin in seed
order. The first hit of an event comes from the lowest seed that holds a
hit of the event. After a hit of seed i, the next hit comes from the first
seed after i, wrapping from N-1 to 0, that holds a hit of the event. A word is sent
when both slots are filled. A closing slot that falls in the first slot is
sent with an empty second slot. An event with no windows, or with no hit
inside its windows, is sent as a header and a closing slot.

The event is closed when every lane has finished it and every hit of it has
left its queue. Closing lets streams start event E+2.

6.3 Rate
--------

At most one word leaves per clk_quarter cycle, which is two slots per four
core cycles. An event costs two slots of overhead.

7 Register ring
===============

7.1 Packets
-----------

The ring carries packets of eight bytes. A packet's bytes arrive on eight
consecutive clk_ring cycles with ``ring_in_valid`` high. The first packet of
a run follows a cycle with ``ring_in_valid`` low, and the next packets of the
run follow every eight bytes. The fields are listed in the next table.

====== ====================================
Byte   Content
====== ====================================
0      operation [7:6], hop count [5:0]
1      address [15:8]
2      address [7:0]
3 to 6 data [31:24], [23:16], [15:8], [7:0]
7      status: done [0], error [1]
====== ====================================

The operations are 00 (none), 01 (write), 10 (read) and 11 (reply).

7.2 Forwarding
--------------

Every byte leaves on ``ring_out_data`` exactly 12 clk_ring cycles after it
arrived, with ``ring_out_valid`` as it came in, apart from the bytes that a
ring reset drops (section 2.2). Bytes of packets that are not for this block
leave unchanged, except that a write or a read with a hop count above 0
leaves with the hop count one lower. A write or a read with hop count 0 is
for this block. It leaves as a reply: operation 11 and hop count 0, the same
address, the data read, or the data of the write as it arrived, and a status
byte with done set and bits 7:2 clear. A reply, a packet of operation 00,
and a cut packet (``ring_in_valid`` low before its eighth byte) are
forwarded unchanged and cause no access. A packet for this block is
cut-through, so the next packet may follow with no gap.

7.3 Register map
----------------

The registers are listed in the next table. Addresses not listed read 0 and
ignore writes, with done set.

============= ================== ====== ============ ====================================================================================
Address       Name               Access Reset        Content
============= ================== ====== ============ ====================================================================================
0x0000-0x00FF module map entry   RW     not reset    eta base [31:24], phi base [23:16], spare [15:0]
0x0100        ``stream_enable``  RW     0x000000FF   enable of stream s in bit s
0x0101        ``stream_silent``  RO     0            silent flag of stream s in bit s
0x0102        ``compared_hits``  RO     0            hits that entered the compare stage, wraps
0x0103        ``accepted_hits``  RO     0            hits written into at least one queue, wraps
0x0104        ``loss_count``     RO     0            ring overwrites and dropped crossings, wraps
0x0105        ``event_count``    RO     0            events closed, wraps
0x0106        ``max_latency``    RW     0            worst capture-to-queue latency in core cycles, saturates at 255; any write clears it
0x0107        ``identification`` RO     0x524F49 and N  0x524F49 in [31:8], N in [7:0]
============= ================== ====== ============ ====================================================================================

Bits not named read 0. Writes to read-only registers and read-only bits are
ignored, with done set.

A module map write changes both copies in the same core cycle. A lookup in
the same cycle does not happen, because the lanes pause for it (rule 8 of
section 5.2). A lookup in a later cycle sees the new entry.

7.4 Register access and resets
------------------------------

An access for this block starts when byte 2 (read) or byte 7 (write) has
arrived, so a cut write is never performed, and completes in the core domain
within eight clk_ring cycles. Its reply carries done. While the previous
access is still completing, or the handshake is still recovering from a
reset of either side, the start is tried again on each following byte, up
to byte 7 for a read and for two cycles for a write. An access that cannot
start in that time, or is not completed before its data or status byte
leaves, because the core was in reset or entered reset, is answered with
error set and done clear, and its effect is undefined, except that a module
map write then changes its own entry in both copies or in neither. A read
answered with error leaves its data bytes as they arrived. An access never happens twice,
and no access happens that the ring did not ask for. ``ring_out_data`` is 0
while ``ring_out_valid`` is low.

The core side ignores requests from the moment it sees a ring reset until
the ring side has seen the end of it, and the ring side does the same for a
core reset. The first packet that starts after either reset ends is served
normally, also when its byte 0 is the first byte taken after a ring reset.

7.5 Counters
------------

``compared_hits`` counts hits that reached the match register, markers
aside. ``accepted_hits`` counts each hit once however many queues took it.
``max_latency`` compares the core cycle at which each hit is written into
its queues with the one at which its port register captured it. A hit
written 255 or more core cycles after its capture counts as 255, however
long it waited in its ring or its match buffer.

8 Timing view for the deserializers and the serializer
======================================================

The deserializers take ``clk_half_out`` and launch ``hit_data`` and
``hit_valid`` from its rising edge. The words arrive at the block's pins at
least 1.0 ns and at most 10.7 ns after that edge. The serializer takes
``clk_quarter_out`` and captures ``up_data`` and ``up_valid`` on its rising
edge. It needs them 24 ns before that edge. The block launches them from the
rising edge one clk_quarter period earlier. Each exported clock lies within
0.5 ns of the clock at its port registers.
