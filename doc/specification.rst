.. ============================================================================
.. specification.rst
.. Design specification of roi_preselector
.. ============================================================================

=======================================
ROI Hit Preselector: Specification
=======================================

1 Design
========

The region-of-interest hit preselector sits in the readout concentrator of a
pixel track trigger and serves eight front-end chips. It keeps the recent
hits of every chip, and when the trigger names a crossing together with up to
N eta-phi windows, it sends the hits of that crossing that fall inside the
windows up the readout link. The ports, formats and registers are given in
the interface document. This document gives the design behind them.

Eight streams deliver 16-bit compressed words on clk_half. Each stream's
decoder expands a word into at most one 32-bit hit, and each pair of streams
is interleaved into one of four lanes. A lane keeps the hits of its two
streams in two rings of one 512 x 32 SRAM. For each event a stream reads
its hits of the event's crossing, a module map turns module-local rows and
columns into global eta and phi, and four compare rows (one per lane) test
each hit against the N windows of its event in one core cycle. A crossbar
writes accepted hits into N eight-deep seed queues, and the event packer
drains the queues into 64-bit words on clk_quarter.

The main figures follow from the clocks and are listed below.

====================== ================ =========================================================
Figure                 Value            Derivation
====================== ================ =========================================================
Input peak             300 Mwords/s     8 streams x 37.5 MHz
Match rate             300 Mhits/s      4 lanes x 75 MHz, one hit per lane and cycle
Uplink capacity        37.5 Mhits/s     2 slots x 18.75 MHz, one eighth of the input
Hit buffer span        512 core cycles  256 entries per stream at one word per two cycles
Sustained compare rate 3,937 per kcycle 4 lanes x 126 hits per 128 cycles at 63 hits per crossing
Latency                10 or 11 cycles  section 5; the limit is 12
Windows N              12               parameter ``WINDOWS``, nearest the cell estimate
====================== ================ =========================================================

A lane receives 126 hit words and two header words per 128 core cycles at
the input peak with one crossing header per 64 words. It reads one hit per
cycle, so it keeps up and has two spare cycles per crossing, one of which
carries the lane's end-of-event marker.

2 Units
=======

Every unit is one module in one file. The units are listed in the next
table, grouped as the data flows.

===================== =========================== ===== ===========================================================
Unit                  Clock                       Count Contents
===================== =========================== ===== ===========================================================
``clock_reset``       clk_core, clk_ring          1     dividers, clock muxes, reset synchronizers, stamp counter
``hit_decoder``       clk_half                    8     port register, word decode, crossing and module state
``hit_interleaver``   clk_half to clk_core        4     one ring write per core cycle, alternating the pair
``hit_buffer``        clk_core                    4     512 x 32 SRAM as two rings, pointers, crossing records
``crossing_tracker``  clk_core                    1     newest crossing tag of the block and its step
``lane_reader``       clk_core                    4     per-stream event sequencing, ring reads, losses, silence
``module_map``        clk_core                    1     two 256 x 32 SRAM copies, four lookups a cycle, ring access
``coordinate``        clk_core                    4     global eta and phi
``seed_loader``       clk_core                    1     seed port, table writes, slot descriptors
``window_table``      clk_core                    1     256 x 32 SRAM
``window_loader``     clk_core                    1     two window banks in flops
``window_compare``    clk_core                    1     4 x N range comparators, match buffers
``seed_crossbar``     clk_core                    1     lane heads to queues, all-or-nothing multicast
``seed_queue``        clk_core, gated             N     eight entries, oldest entry of an event taken anywhere
``event_packer``      clk_core gated, clk_quarter 1     slots, words, uplink register
``ring_interface``    clk_ring to clk_core        1     ring node, request handshake, reset handshake
``control_registers`` clk_core                    1     stream enables, counters, module map access
===================== =========================== ===== ===========================================================

The SRAMs, clock gates, clock muxes and synchronizers sit behind the
wrappers ``sram_512x32``, ``sram_256x32``, ``clock_gate``, ``clock_mux``,
``sync_bit`` and ``reset_sync``. The top ``roi_preselector`` holds the units
and no logic of its own apart from tying ``scan_out`` low until the chains
are stitched.

3 Memories
==========

All seven macros are the kit's dual-port OpenRAM macros, with port 0
read-write and port 1 read-only. Their timing views are typical only, so
their arcs are derated by 10% at every corner, and figures that rest on
them are estimates. Read data appears after the falling edge, so each SRAM
output is registered at the next rising edge with no logic in front, or
feeds another SRAM's address directly.

================================= ================================= ============= ========================== ==================
Instance                          Macro                             Size (um)     Port 0                     Port 1
================================= ================================= ============= ========================== ==================
``g_lane[l].u_hit_buffer.u_sram`` sky130_sram_2kbyte_1rw1r_32x512_8 683.1 x 416.5 interleaver write          lane read
``u_module_map.u_copy_a``         sky130_sram_1kbyte_1rw1r_32x256_8 479.8 x 397.5 lane 0 lookup, ring access lane 1 lookup
``u_module_map.u_copy_b``         sky130_sram_1kbyte_1rw1r_32x256_8 479.8 x 397.5 lane 2 lookup, ring write  lane 3 lookup
``u_window_table.u_sram``         sky130_sram_1kbyte_1rw1r_32x256_8 479.8 x 397.5 seed loader write          window loader read
================================= ================================= ============= ========================== ==================

Each wrapper holds one macro as ``u_macro``. The macro area is 1.710 mm2.

A ring entry holds the hit with its crossing tag replaced by bits 7:0 of
the nine-bit capture stamp, and holds stamp bit 8 in bit 3, the zero above
the size field (section 6.3). The tag of every entry is known from the
ring's crossing records, so it is not stored twice.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The SDC clocks are listed in the next table. Setup uncertainty is 3% of the
period and hold uncertainty 50 ps.

=============== ================================== =========== ========== ============================
Clock           Source                             Period (ns) Setup unc. Sinks
=============== ================================== =========== ========== ============================
clk_core        port ``clk_core``                  13.333      0.40       all core logic and SRAMs
clk_half        half divider, at its mux output    26.667      0.80       hit port registers, decoders
clk_half_out    port ``clk_half_out``              26.667      0.80       deserializers
clk_quarter     quarter divider, at its mux output 53.333      1.60       uplink register
clk_quarter_out port ``clk_quarter_out``           53.333      1.60       serializer
clk_ring        port ``clk_ring``                  100.0       3.00       ring node
scan_clk        port ``clk_core`` in shift         40.0        1.20       every flop
=============== ================================== =========== ========== ============================

4.2 Dividers
------------

Both dividers are flops clocked from the clk_core trunk, clk_half's at the
west end of the middle channel and clk_quarter's beside the uplink
registers (section 8.1). They count
through the states (half, quarter) = 00, 11, 01, 10 and back to 00, so both
clocks rise together on every fourth core edge and clk_half rises again two
edges later. Each drives a ``clock_mux`` whose other input is clk_core; in
test mode the muxes pass clk_core. The generated clocks are defined at the
mux outputs.

The dividers have no asynchronous reset. The core reset reaches them
through a ``sync_bit``, and while it is seen they advance until the state
is 00 and then hold it. Both clocks therefore stop low at the end of a full
clk_quarter period and a reset never cuts a pulse short. Any state outside
the four above, as after power-up, goes to 00 at the next edge. On the
fourth edge on which the synchronized reset is seen, the dividers and their
phase copy are also cleared to 00. In silicon they are at 00 by then, so the
clear changes no pulse and no restart, and it gives four-state simulation a
known state.

Two core-domain strobes tell the logic where the divided edges fall.
``half_edge`` is high in a core cycle that ends with a rising edge of
clk_half, and ``quarter_edge`` in one that ends with a rising edge of
clk_quarter. ``stamp`` is a nine-bit counter that advances every core
cycle.

4.3 Resets
----------

Each reset is asserted asynchronously and released through a
``reset_sync`` in each domain it serves: rst_core_n in the clk_core,
clk_half and clk_quarter domains, and rst_ring_n in the clk_ring domain. In
test mode each ``reset_sync`` output follows its reset pin, so shifting never
resets a chain. The seed queues lie at the east edge, far from the core
reset synchronizer, and take their reset through a second ``reset_sync``
fed by it, so they leave reset two core cycles after the rest of the core
domain. No hit reaches the crossbar that early after a reset. The effect of
each reset alone is given in the interface document.

The registers that drive port 0 of the module map copies, the access stage
and each lane's lookup enable, have no asynchronous clear. The cleared hold
stage and start flags bring them to 0 on the first clk_core edge of a
reset, so a reset never changes a port-0 input between edges and a module
map write that a reset interrupts is either completed or not made.

4.4 Register handshake across clk_ring and clk_core
---------------------------------------------------

A ring access crosses by a toggle handshake with held data. The ring side
holds operation, address and write data, then flips ``request``. The core
side sees the flip through four ``sync_bit`` stages, performs the access,
holds the read data and flips ``acknowledge``, which the ring side sees
through four stages. The held address and data are never reset.

Each side also tells the other of its own reset. A side's ``in_reset`` flag
is set by its reset and cleared only after the other side has seen it (the
other side's copy, returned through two stages). The other side sees the
flag through two stages. While it sees the flag it clears its own toggle and
ignores the handshake. The side that was reset ignores the handshake until
the returned copy has fallen again. The reset indication always arrives two
stages ahead of the toggle that the reset cleared, so the cleared toggle is
never taken as a request or an acknowledge. The ring node does not frame a
run of bytes that was under way when its reset ended (section 6.10), so no
packet is parsed from the middle. A reset of either side thus loses at most
the access in flight, and never creates or repeats one.

4.5 Modes
---------

The modes are ``func`` (test_mode 0, scan_en 0) and ``shift`` (test_mode 1,
scan_en 1, scan_clk at 40 ns on port clk_core). Eight scan chains use
``scan_in`` and ``scan_out``. Clock gates are sky130_fd_sc_hd__sdlclkp cells
with scan_en on their test enable. A chain that passes between clock trees
gets a lockup latch, and no chain ends on the first stage of a
synchronizer.

The flow replaces every flop by its scan twin before placement and
stitches the chains after detailed placement. The flops are grouped by
clock tree (each clock source, mux or clock gate before the trees are
built), the trees are taken from west to east, and within a tree the flops
follow 30 um bands of the placement, west to east and back. The sequence is
cut into eight chains of equal length, within one element. A
sky130_fd_sc_hd__dlxtn_1 lockup latch, clocked by the launching tree and
placed beside its last flop, joins two trees. The dividers form a tree of
their own on the clock root and end the last chain, and a chain whose last
flop is a synchronizer's first stage takes the flop before it as its end.
The flow writes the order of every chain to ``scan_chains.txt`` beside its
results, which the scan flush simulation reads.

5 Pipeline
==========

The table below counts rising clk_core edges from the edge at which a hit's
port register captures it, for the first (A) and second (B) stream of a
lane, when the lane has no backlog.

============================================== ========= ================================================
Stage                                          Edge A, B Register
============================================== ========= ================================================
Port register (clk_half)                       0         ``hit_decoder`` port register
Decoder register (clk_half)                    2         32-bit hit, header and module state
Interleaver register                           3, 4      ring write word with capture stamp
Ring write (SRAM port 0 captures)              4, 5      ring entry, write pointer moves
Ring read (SRAM port 1 captures address)       5, 6      read decision from pointers and records
Read data registered, module map lookup issued 6, 7      hit register; map address taken from SRAM output
Module map data registered                     7, 8      map entry
Global coordinates                             8, 9      eta and phi, hit fields, stamp
Match buffer write                             9, 10     match vector of N bits
Queue write                                    10, 11    seed queues
============================================== ========= ================================================

A lane issues a read only when its match buffer (seven entries) can take
everything in flight, so nothing between the ring read and the match buffer
ever holds. A read or marker for an event other than the packer's current
one leaves one place free, because hits of the next event that the queues
hold back could otherwise fill the buffer ahead of the current event's
hits from the lane's other stream, and the block would stop. Four tokens
are in flight between the ring read and the buffer, and one entry is in
the buffer at full rate, so seven places let both kinds of read go on at
one per cycle. A full queue, a module map access or a wait for windows
becomes a skipped read at the ring.

6 Units
=======

6.1 Decoder
-----------

The port register captures ``hit_data`` and ``hit_valid`` of its stream on
every clk_half edge. The decoder register holds the
32-bit hit, a hit strobe, a header strobe with its tag, and the word strobe
used for silence detection. A hit word before the first crossing header
after reset or after the stream is enabled is dropped.

6.2 Interleaver
---------------

In the core cycle after a clk_half edge the interleaver takes both decoder
outputs of its pair, registers stream A's and holds stream B's, and
registers stream B's one cycle later. It adds the capture stamp, the
current stamp less three, since both words were captured at their port
three core edges earlier. A hit carries stamp bits 7:0 in bits 31:24 and
stamp bit 8 in bit 3. A ring write word is a hit or a crossing header (tag
in bits 7:0) with its stream bit.

6.3 Hit buffer
--------------

Each stream has a ring of 256 entries (address bit 8 is the stream) with a
write pointer, a read pointer and up to eight crossing records. A record
holds a crossing tag and the write pointer at its header. The ring entry
is the hit with stamp bits 7:0 in bits 31:24 and stamp bit 8 in bit 3.

The record at the head is the crossing of the hit under the read pointer.
It leaves as soon as the read pointer has reached the start of the next
record. A new header with eight records present drops the head crossing:
the read pointer jumps to the next record's start and a loss is counted for
the dropped tag. A head record 128 or more behind the newest record, or
aged against the block reference (below), is dropped the same way. A
header whose tag is not newer than the newest record's sets a count of the
records held before it, which are then dropped one a cycle the same way
while the reader sees no head record. A full ring (255 entries) drops its
oldest entry on a write, unless a read frees one in the same cycle.

The crossing tracker keeps the block reference G, the newest crossing of
the headers written into any ring. Each hit buffer passes, with a ring
write's header, the lag that the header gives its stream against the
buffer's copy of G, G as it stood in the core cycle before the ring write:
the stream's lag moved by the header's distance for a header of a stream
that holds a record and is not aged (except a jump of a flushed stream), 0
for such a header that ages its stream, and otherwise the lag loaded from
the copy by the tag rule. The negated lag is how far the header's place
lies beyond the copy. The tracker registers the four lanes' headers with
their lags, adds the two steps that G has taken since the copy, and
registers the furthest header of each lane pair as a ten-bit lag against
the G of that cycle, or 0 where the header lies no further than that G; in
the next cycle it adds the cycle's step and takes the furthest of the two
pairs. G moves by the negated lag where that is positive, to the header's
tag: by 1 to 127 for a newer tag and by up to 256 for a jump. Headers of
one crossing that meet G in different cycles therefore move it once. Until
the lanes hold a copy of a known G, their copy is the reset value 0, the
loaded lag is 0 less the header's tag, and the tracker takes such headers
by the tag rule against G, the newer of two by the tag rule. Its outputs
are G, the step that G took in the cycle (0 to 256, nine bits) and a flag
that G holds a tag, which the first header after reset sets with no step.
Each hit buffer registers them before use, so a header reaches the lanes'
copy four core cycles after its ring write.

Each stream keeps its lag, the copy of G in the previous cycle less its
newest tag, as a ten-bit signed value. The lag moves by G's step in every
cycle. At a header of a stream that holds a record and is not aged, the
lag is moved by the header's distance from the newest record, 1 to 127 for
a newer tag and 128 to 256 for a jump, after the cycle's step; if the
result is 128 or more the stream is aged at once. The lag then lies below
zero until G reaches the header, by at most 512, because a stream writes a
word at most every second core cycle, so at most one earlier header of the
stream is not yet in the copy of G. Any other header loads the lag from
the copy of G by the tag rule, read as -127 to 128, and a lag of 128
loaded this way ages the stream at once. A lag of 128 or more marks the
stream aged until its next header.

The registers below keep the age of each stream.

============= ==== ==============================================================
Register      Bits Content
============= ==== ==============================================================
``lag``       10   G of the previous cycle less the newest tag, signed
``aged``      1    newest crossing 128 or more behind G
``head_aged`` 1    head record 128 or more behind G, cleared by a pop or flush
============= ==== ==============================================================

The head record is aged when the lag plus the newest tag less the head tag
reaches 128. The result is registered and a pop or flush clears it, so it
never applies to a new head. An aged stream shows no head record, drops its
records one a cycle the same way, and empties its last one: the read
pointer moves to the write pointer, the record count to 0, and one loss is
counted if an entry was unread. Hit words then wait for the next header. A
header of an aged stream counts as a rewinding header, so the records held
before it are dropped and never read again.

A flush empties the stream's records, moves the read pointer to the write
pointer and clears the loss range, counting no loss. The stream then writes
no hit before its next header, which may arrive in the flush cycle. The
lane reader flushes a stream in every cycle in which it is disabled. A
silent stream is not flushed, and its records age like any others.

The loss range holds the oldest and newest tag of the stream's losses. A
loss enters it one cycle after it happens, unless its tag lies 128 or more
behind the newest record or behind G, or it was dropped by a rewinding
header or as aged, or it happens in the cycle of a jump. The range is
cleared when the stream finishes an event that is not stale and whose tag
is not older than the range's newest, or when the newest record or G lies
128 or more beyond the range's newest, or when the stream is aged. A jump
clears it at once, since its tags then lie 128 or more behind the newest
record even where they read as less.

A sticky event flag is set when the stream loses a crossing, by any drop or
overwrite counted, whose tag is the tag of its event while that event is
ready for it and not stale. A crossing dropped after a rewinding header
sets it only when the event was ready at that header. The flag is cleared
when the stream finishes the event. The event's loss bit is the OR of the
range test, the pending loss of the previous cycle, the flag and a loss of
the event's tag in the same cycle, so an event that finishes in the cycle
of the loss still sees it.

Each stream also keeps its write pointer at the last three stamp ticks
(stamp bits 6:0 zero), 128 core cycles apart. An entry is read as old when
it lies further behind the write pointer than the oldest of the three. An
old entry was written more than 256 cycles before its read. Any other was
written less than 385 cycles before it, so its nine-bit stamp gives its age
exactly. A stream writes at most one entry per clk_half cycle, so the
pointer distances modulo 256 are exact.

6.4 Lane reader
---------------

Each stream of the lane has its own event number, two bits that count
events in order. Event k is ready for the stream when the window bank k mod
2 holds event k and (k - packer event) mod 4 is 0 or 1. The stream
compares the head record's tag h with its event's tag T:

* h older than T: with a next record, skip to it in one cycle; without one,
  skip every entry written so far.
* h equal to T: entries before the next record's start, or before the
  write pointer, are readable.
* h newer than T, or h equal to T with no entry left and a next record
  present: the stream has finished the event.
* a disabled stream has finished every event. A silent stream has finished
  the event once it holds no entry of T and no crossing older than T.
  While a stream's records are hidden (after a rewinding header, or aged),
  a stream that is not silent waits.
* a stale event is finished at once, and the stream reads and skips
  nothing for it.

When both streams have finished event k, the lane sends an end marker for
k down the pipeline in a cycle without a read, carrying the OR of both
streams' loss flags for k. Each cycle the lane reads at most one entry, from
the stream that did not read last when both can, and only when its match
buffer has room for everything in flight and no module map access is due.
The old flag of the entry read goes down the pipeline with its data. The
ready bit of each stream goes to the hit buffer for the event flag.

6.5 Module map and coordinate unit
----------------------------------

Lane l looks up the module field taken straight from its ring's read data.
Lanes 0 and 1 use copy A, lanes 2 and 3 copy B. A ring access takes port 0
of both copies in one cycle, after one cycle in which no lane issues a read.
Reads are served from copy A. The coordinate unit adds the bases to row and
column modulo 256, and clears bit 3 of the hit, which held stamp bit 8.

6.6 Seed loader, window table and window loader
-----------------------------------------------

The seed loader writes window i of the event in slot d at address
d x S + i, and marks the slot's descriptor complete after the last window.
Each descriptor holds the tag, the window count (at most N), the stale flag
and the event number. The window loader reads complete events in order, one
window per cycle, into bank k mod 2 once that bank is free, then frees the
slot. A bank is free after every lane's end marker of its event has passed
the match buffer write.

6.7 Window compare and match buffers
------------------------------------

Each lane's hit is compared with the N windows of the bank that its event
bit names. Window i of an event with fewer than i+1 windows never matches.
The match vector, the hit fields, the stamp, the old flag and the event bit
go into the lane's seven-entry match buffer. End markers pass through the
same buffer. An entry becomes old in any cycle in which its age, the stamp
less its own modulo 512, is 256 or more. An entry that the ring did not
mark arrives less than 400 cycles after capture, so it is marked before its
age can exceed 511.

The buffer keeps in registers the place of the oldest entry of each event
bit, whether each event bit has an entry, and the match vector and flags of
each of those entries. It also keeps the entry that it offers to the
crossbar (its match vector, flags and event bit). These registers and the
buffer's entry count are loaded with one of two next states, prepared
without the crossbar's take from the buffer and the arriving hit, and the
take only selects between them. The crossbar decision therefore starts at
registers and ends one multiplexer in front of them.

The offered entry is chosen with the packer's event bit as it stands
before a close. At a close the buffer holds no entry of the closed event,
because the event's marker has already been taken, so the choice after the
close is the same. Whether the offered entry belongs to the packer's
current event is formed from the flags and that bit with one multiplexer.

6.8 Crossbar and seed queues
----------------------------

Each lane offers the oldest entry of the packer's current event from its
match buffer, or else its oldest entry. A marker is taken at once and
reported to the packer. A hit with an empty match vector is taken and
dropped. A hit is written into every queue of its match vector when, for
each such queue, the counted offers of lower lanes to that queue, plus one,
fit the queue's free places. For a hit of the next event the free places
are at most four less the queue's entries of the next event. A lower offer
of the next event that does not fit the queue by this rule is not counted,
because it is written nowhere, and every other lower offer is counted
whether or not it is written. The free places are those at the start of
the cycle, so a place that the packer frees in the same cycle can be
written from the next cycle on. The count of lower offers is formed one-hot
and the queue's room meets it in one AND-OR, with no adder in the decision.
For a hit of the current event a count is formed for each room of the next
event below the lane number, and the room selects among them in the same
AND-OR. Lane l forms its decision over all queues once for a hit of the
next event and once for each of the 2^l patterns of the lower lanes' event
flags for a hit of the current event. The event flags only choose among
these finished decisions, so they do not reach the per-queue terms. Each
queue forms the counted offers from its own room and entry flags, and lane
l writes the free place whose rank equals the number of counted lower
offers. Each queue has its own clock gate, enabled in cycles with an
offer, a take or an event close.

In the cycle of the write, the hit's latency is the stamp less the hit's
stamp modulo 512, or 255 when the hit is old or the difference is 256 or
more. ``max_latency`` keeps the largest.

A queue entry holds the hit fields and a flag that is set when the entry
belongs to the event after the packer's current one. Every entry flips the
flag at a close, so the room and the oldest entry are formed from flags
alone. The room is formed from a second register of each place's valid
flag, held inverted as a free flag, which loads nothing else. At a take the queue registers the hit of the oldest entry of the
packer's current event, and the packer reads it from that register in the
next cycle.

6.9 Event packer
----------------

The packer works through events in order. It opens event k when k's
windows are loaded, latches the tag, the stale flag and the loss seen so
far, and emits the header. It then takes one hit per core cycle, round
robin from the seed after the last one taken, while the slot pair is not
full. Event k closes when every lane's marker of k has been reported and no
queue holds an entry of k. The closing slot carries the OR of the markers'
loss flags and the stale flag.

The slot pair moves to the output word on the core edge that is also a
rising clk_quarter edge. The uplink register on clk_quarter captures the
output word at the next clk_quarter edge, so it never sees a word change.
The packer's own clock gate is enabled while an event is open or a word is
waiting.

In a zero-delay simulation the divided clocks rise a delta step after
clk_core, so the uplink register takes the word that the packer sets on
the same edge. In silicon, with hold met, it takes the word set on the
previous clk_quarter edge. Both are stable words, and the simulation shows
each word one clk_quarter period early. The same holds for every other
register on a divided clock that samples clk_core logic, which is why the
capture stamp is taken in the core domain (section 6.2).

6.10 Ring node and registers
----------------------------

The ring node delays every byte by 12 clk_ring cycles in a shift register
and rewrites the bytes of a packet for this block as the reply leaves. The
access takes at most seven clk_ring cycles, inside the delay. The control
registers answer one core cycle after a request, and six cycles after it
for a module map entry.

Packets are framed by count from the first byte after an idle cycle. A
``discard`` flag, set by the ring reset, drops bytes while ``ring_in_valid``
has stayed high since the edge before the first one out of reset. The node's
other flops are still in reset on that edge, so ``ring_in_valid`` is also
sampled by one flop without reset (``previous_valid``). A dropped byte enters
the shift register as an idle cycle, so it is neither parsed nor forwarded.

7 Floorplan
===========

The die is a 3:2 rectangle sized for 46% utilization, where utilization is
the area of standard cells (taps and ties included, fill and decap
excluded) plus macros over the core area. The die is 2,808 x 1,872 um and
the core 2,787.76 x 1,849.60 um, with a margin of about 10 um. The outline
is measured again at RTL freeze and then held.

Data flows from west to east and the regions follow it. The table gives
coordinates in um from the core's south-west corner.

=============== ============================================ ==============================================================
Region          Place                                        Contents
=============== ============================================ ==============================================================
Hit input strip x 0 to 140, full height                      port registers and decoders, streams 0 to 7 from south to north
Hit buffers     x 140 to 1,606, y 202 to 1,653, 2 x 2        lanes 0 and 1 below at R0, lanes 2 and 3 above at MX
South strip     y 0 to 202, west of x 1,606                  interleavers of lanes 0 and 1, clock and reset roots, scan ports
North strip     y 1,653 to 1,850, west of x 1,606            interleavers of lanes 2 and 3
Module map      x 1,697 to 2,177, A y 200 to 597 (R0)        lookups of lanes 0 and 1
Module map      x 1,697 to 2,177, B y 1,263 to 1,660 (MX)    lookups of lanes 2 and 3
Window table    x 2,270 to 2,750, y 55 to 453, R0            seed loader below it beside the seed pins
Match core      x 2,177 to 2,788, above the window table     window banks, compare, crossbar, queues
Packer          east edge, mid height                        uplink register beside the uplink pins
Ring            north edge, above copy B                     ring node and control registers
=============== ============================================ ==============================================================

The SRAM rows stand about 200 um from the south and north core edges, so
the middle channel between the hit buffer rows, which carries all four
lanes' traffic to the match core, is 619 um wide. With the rows at 457 and
1,078 um it was 204 um wide and held most of the overflow of global
routing (run 11 of the run records). The two module map copies leave a
channel of 665 um between them, in line with the middle channel, and both
copies' second read ports face it. The lanes' read data, map lookups and global coordinates
then reach the match core without crossing a macro. The window table lies
under the match core with its read data facing north, and the seed pins
lie below it. A first floorplan kept the window table in the map column,
where the channel between the table and copy A overflowed at global
routing (run 06 of the run records).

Macros lie on the manufacturing grid, at least 14 um from the core edge,
at least 60 um apart, in R0 or MX. Every channel that carries pins is at
least 60 um wide and has soft placement blockages at its mouths. Signals
route on met1 to met4. The power grid uses met1 rails, met4 vertical and
met5 horizontal straps, and a met5 grid over each SRAM's met4 supply pins.
It is fed at the ends of the met5 straps on the west and east edges.

8 Clock structure
=================

8.1 Structure
-------------

The clk_core pin is at the south-west corner, and the clk_core sinks fill
the middle channel between the macro rows, the west strip and the match
core's column in the east. The latest sinks lie about 4 mm of Manhattan
wire from the pin. The structure is designed from their path: the fewest
and fastest stages from the pin to the far end, with every nearer sink
brought to the same arrival by delay cells, which costs no insertion delay.

An input buffer (clkbuf_16) beside the pin drives three trunk branches of
clkinv_16, each an even chain with an inverter at most every 1,100 um. The
next table lists the branches.

=============== ================================================= =========== ==========
Branch          Path                                              Length (um) Inverters
=============== ================================================= =========== ==========
south           along the south strip to the east end              2,668       4
west            up the west edge to the channel at y 938            897       2
channel         from the west corner along the channel to x 2,200  2,170       2
north           from the west corner up the west edge               892       2
express         up the west edge and along the channel to x 2,697  3,555       4
=============== ================================================= =========== ==========

The channel and north branches start at the west branch's corner. The
express branch carries no load before x 2,200, so it reaches the match
core column without the delay that the drop points put on the channel
branch.

The sinks are grouped from the bottom up.

- Clock pins form leaf clusters of up to 14 pins within 120 um of half
  perimeter, each driven by a clkbuf_16 at its centre, so that every net
  on register clock pins stays under about 0.12 pF.
- Each SRAM clock pin has a clkbuf_16 leaf of its own beside the pin.
- Each clock gate is cloned over clusters of up to 10 of its registers
  within 70 um, so that a clone drives at most about 0.04 pF. The clones
  (sdlclkp_4) share the gate's enable and test enable, take the place of a
  leaf buffer and count as one tree when the chains are ordered, which is
  done before they are made.
- Mid buffers (clkbuf_16) drive up to 8 of these leaf elements within
  300 um. A tree of up to 16 elements has no mid level.
- Each leaf element belongs to its nearest trunk point. The elements
  within 320 um of the trunk share a drop point for every 300 um of trunk
  and each side of it, and elements further out get drop points of their
  own for every 320 um band. A drop point stands beside the trunk and
  drives the mid buffers of its group. It is a clkbuf_16 on a span of the
  trunk that is in phase with the pin and a clkinv_8 on an inverted span.

clk_half's divider and mux stand at the west corner, beside the clk_half
sinks in the west strip, and take the west branch's output. clk_quarter's
stand on the express branch at x 2,600, beside the uplink registers. Each
divider takes the trunk over a clkbuf_8 of its own, since on the trunk net
its clock pin would see more than 150 ps of transition at tt, and each
mux's test input takes the trunk net. A register of a divided clock more than 900 um from its mux is
placed beside the mux, which in the placement of run 17 moves the
clk_quarter reset synchronizer 1.1 mm east. Both dividers are the two
bits of one counter and leave reset on the same core edge. Each mux drives
a clkbuf_16 beside it for every 24 leaf elements of its tree. The
dividers and the muxes' test inputs are the only sinks that the trunk
drives directly. The phase copy of the dividers is ordinary clk_core
logic on ordinary leaves.

Drop points whose latest clock pin comes earlier than the latest pin of
the drop points without delay take clkbuf_2 delay cells at their input,
until they lie within 0.15 ns of it, and a drop point that overshoots by
more than half a cell gives one back. The divided trees are matched the
same way once the drop points are settled, with their delay cells at the
mux output. Below the drop points, every leaf element (leaf buffer, SRAM
leaf buffer or clock gate clone) whose latest pin lies more than 0.15 ns
before clk_core's latest pin, measured once the drop points are settled,
takes as many whole delay cells at its input as fit in the gap, and an
element that passes that pin by more than half the tolerance gives one
back. A clock gate clone takes about 0.2 ns longer than a leaf buffer at
ss, so without this step the ungated leaves of a drop point came early
(clk_core skew 0.626 ns at the tree stage of run 22 before the step). A
leaf element whose registers launch into or capture from a divided clock
then takes further delay while that clock's latest pin lies more than
0.45 ns after the element's earliest register on such a path, as long as
the element's latest pin stays within 0.15 ns of clk_core's latest pin
as measured before this step. No delay stands ahead of the trunk. Delay cells ahead of each
divided mux's test input stand for the divider's clock to output, which
scan_clk skips. Each exported clock leaves from the leaf of its own tree
that lies nearest to its port.

In shift mode scan_clk enters at the clk_core pin, so it takes the same
pin buffer and trunk with no cell ahead of them. clk_ring has its own small
tree in the north behind its mux. The mux takes the clk_ring pin over an
input buffer beside the pin, and takes the trunk's nearest point in phase
over a branch buffer in shift mode.

The targets are an insertion delay of 3.5 ns for clk_core and 4.0 ns for
the divided clocks, a skew of 0.6 ns within each domain and at both ends
of every clk_core to divided-clock path, and 0.5 ns between each exported
clock and its port registers.

The structure of runs 11 to 20 ran one trunk to a tap at the centre of the
core, where the dividers stood, with trees grown by OpenROAD's tree
builder and matched by delay at their roots. The flow keeps it behind the
setting CLOCK_STRUCTURE = tap. It measured 6.05 ns for clk_core at the
slow corner in run 18.

8.2 Flow
--------

The clock tree stage (``flow/scripts/clock_tree.tcl``, which reads
``flow/scripts/clock_drop.tcl``) builds the structure on the placed
design and finds its objects by query.

1. The chains are stitched on the placement. A diode stands beside the
   scan input at the end of every hop longer than 100 um.
2. The trunk, the dividers and muxes, the leaf elements, the mid buffers
   and the drop points are placed as in section 8.1, from the macros'
   places and the sinks' pins.
3. The delay cells go in one round at a time, each round measured after
   legalization with the placement parasitics of the slow corner. The
   stage loads the slow corner alone, and hold at the fast corner is
   repaired at its end in a session that loads the fast corner alone.
4. Clock pins more than 100 um from their leaf buffer move to a nearer
   leaf of the same tree or get a leaf buffer of their own, under the
   bounds of section 8.4.
5. Every SRAM output whose loads lie more than 25 um from its pin gets a
   buffer beside the pin, and the pin's net is held against later repair.
6. From global routing on, every trunk and root wire carries a rule of
   double width and double spacing on met3 and met4. Drop points and delay
   cells keep the default rule.
7. On the routed database, a clock pin whose transition at the typical
   corner exceeds 0.140 ns takes a larger driver or moves a level down the
   tree (section 8.4).

8.3 Latency by segment
----------------------

The next table derives the latest arrival of each clock at the slow corner,
stage by stage, from the Liberty tables of the slow corner and the
platform's met3 RC (0.215 fF and 0.157 ohm per um), with each net's wire
estimated from its pins' spread. It is written by
``scripts/clock_derivation.py``. Each row gives the stage's wire, its total
load, the cell and wire delays, the output slew and the arrival. The clock
edge enters at 0.07 ns of slew.

::

    Generated by scripts/clock_derivation.py from sky130_fd_sc_hd__ss_100C_1v60.lib
    met3 0.215 fF/um and 0.157 ohm/um, 0.07 ns at the clk_core pin

    clk_core, express end, drop in the channel
      stage                                                             wire     load    cell    wire    slew  arrival
                                                                          um       pF      ns      ns      ns       ns
      pin buffer clkbuf_16, three branches                                60   0.1279   0.347   0.001   0.220    0.348
      express inverter 1, 888 um                                         888   0.2293   0.304   0.019   0.253    0.671
      express inverter 2, 888 um                                         888   0.2293   0.304   0.019   0.240    0.994
      express inverter 3, 888 um                                         888   0.2293   0.313   0.019   0.255    1.325
      express inverter 4, to the east end with 8 drops                   888   0.2545   0.322   0.022   0.265    1.669
      drop clkbuf_16, 10 mids over 300 x 310 um                          830   0.2529   0.566   0.021   0.400    2.257
      mid clkbuf_16, 8 leaves within 300 um                              297   0.1234   0.485   0.004   0.215    2.746
      leaf clkbuf_16, 14 clock pins within 120 um                        157   0.0570   0.336   0.001   0.121    3.083

    clk_core, express end, drop 560 um off the trunk
      stage                                                             wire     load    cell    wire    slew  arrival
                                                                          um       pF      ns      ns      ns       ns
      pin buffer clkbuf_16, three branches                                60   0.1279   0.347   0.001   0.220    0.348
      express inverter 1, 888 um                                         888   0.2293   0.304   0.019   0.253    0.671
      express inverter 2, 888 um                                         888   0.2293   0.304   0.019   0.240    0.994
      express inverter 3, 888 um                                         888   0.2293   0.313   0.019   0.255    1.325
      express inverter 4, to the east end with 8 drops                   888   0.2545   0.322   0.022   0.265    1.669
      drop clkbuf_16, 6 mids 560 um off the trunk                        936   0.2458   0.559   0.021   0.390    2.249
      mid clkbuf_16, 8 leaves within 300 um                              297   0.1234   0.481   0.004   0.215    2.734
      leaf clkbuf_16, 14 clock pins within 120 um                        157   0.0570   0.336   0.001   0.121    3.071

    clk_core, express end, gated
      stage                                                             wire     load    cell    wire    slew  arrival
                                                                          um       pF      ns      ns      ns       ns
      pin buffer clkbuf_16, three branches                                60   0.1279   0.347   0.001   0.220    0.348
      express inverter 1, 888 um                                         888   0.2293   0.304   0.019   0.253    0.671
      express inverter 2, 888 um                                         888   0.2293   0.304   0.019   0.240    0.994
      express inverter 3, 888 um                                         888   0.2293   0.313   0.019   0.255    1.325
      express inverter 4, to the east end with 8 drops                   888   0.2545   0.322   0.022   0.265    1.669
      drop clkbuf_16, 10 mids over 300 x 310 um                          830   0.2529   0.566   0.021   0.400    2.257
      mid clkbuf_16, 8 leaves within 300 um                              297   0.1234   0.485   0.004   0.215    2.746
      clock gate clone sdlclkp_4, 10 clock pins within 70 um              77   0.0332   0.452   0.000   0.191    3.199

    clk_core, channel branch end
      stage                                                             wire     load    cell    wire    slew  arrival
                                                                          um       pF      ns      ns      ns       ns
      pin buffer clkbuf_16, three branches                                60   0.1279   0.347   0.001   0.220    0.348
      west inverter 1, 448 um                                            448   0.1755   0.262   0.009   0.201    0.619
      west inverter 2, to the channel corner                             448   0.1941   0.255   0.010   0.204    0.884
      channel inverter 1, 1085 um, 7 drops                              1085   0.3722   0.404   0.043   0.405    1.332
      channel inverter 2, to x 2,200                                    1085   0.3338   0.447   0.037   0.362    1.815
      drop clkbuf_16, 10 mids over 300 x 310 um                          830   0.2529   0.606   0.021   0.400    2.443
      mid clkbuf_16, 8 leaves within 300 um                              297   0.1234   0.485   0.004   0.215    2.932
      leaf clkbuf_16, 14 clock pins within 120 um                        157   0.0570   0.336   0.001   0.121    3.269

    clk_core, channel branch end, gated
      stage                                                             wire     load    cell    wire    slew  arrival
                                                                          um       pF      ns      ns      ns       ns
      pin buffer clkbuf_16, three branches                                60   0.1279   0.347   0.001   0.220    0.348
      west inverter 1, 448 um                                            448   0.1755   0.262   0.009   0.201    0.619
      west inverter 2, to the channel corner                             448   0.1941   0.255   0.010   0.204    0.884
      channel inverter 1, 1085 um, 7 drops                              1085   0.3722   0.404   0.043   0.405    1.332
      channel inverter 2, to x 2,200                                    1085   0.3338   0.447   0.037   0.362    1.815
      drop clkbuf_16, 10 mids over 300 x 310 um                          830   0.2529   0.606   0.021   0.400    2.443
      mid clkbuf_16, 8 leaves within 300 um                              297   0.1234   0.485   0.004   0.215    2.932
      clock gate clone sdlclkp_4, 10 clock pins within 70 um              77   0.0332   0.452   0.000   0.191    3.385

    clk_half, west strip
      stage                                                             wire     load    cell    wire    slew  arrival
                                                                          um       pF      ns      ns      ns       ns
      pin buffer clkbuf_16, three branches                                60   0.1279   0.347   0.001   0.220    0.348
      west inverter 1, 448 um                                            448   0.1755   0.262   0.009   0.201    0.619
      west inverter 2, to the channel corner                             448   0.1941   0.255   0.010   0.204    0.884
      divider tap clkbuf_8                                                10   0.0038   0.257   0.000   0.047    1.141
      divider sdfxtp_1 clock to output                                    10   0.0064   0.655   0.000   0.122    1.797
      clock mux mux2_2, four root buffers beside it                       20   0.0341   0.498   0.000   0.305    2.295
      clk_half root clkbuf_16, a quarter of the west strip               680   0.1760   0.503   0.011   0.288    2.809
      mid clkbuf_16, 5 leaves                                            157   0.0709   0.381   0.001   0.141    3.192
      leaf clkbuf_16, 14 clock pins within 120 um                        157   0.0570   0.302   0.001   0.121    3.495

    clk_quarter, uplink registers
      stage                                                             wire     load    cell    wire    slew  arrival
                                                                          um       pF      ns      ns      ns       ns
      pin buffer clkbuf_16, three branches                                60   0.1279   0.347   0.001   0.220    0.348
      express inverter 1, 888 um                                         888   0.2293   0.304   0.019   0.253    0.671
      express inverter 2, 888 um                                         888   0.2293   0.304   0.019   0.240    0.994
      express inverter 3, 888 um                                         888   0.2293   0.313   0.019   0.255    1.325
      express inverter 4, to the east end with 8 drops                   888   0.2545   0.322   0.022   0.265    1.669
      divider tap clkbuf_8                                                10   0.0038   0.283   0.000   0.048    1.952
      divider sdfxtp_1 clock to output                                    10   0.0064   0.656   0.000   0.122    2.608
      clock mux mux2_2, one root buffer beside it                         10   0.0096   0.345   0.000   0.124    2.954
      clk_quarter root clkbuf_16, 15 leaves over 200 x 160 um            545   0.2289   0.479   0.015   0.364    3.447
      leaf clkbuf_16, 4 clock pins                                        84   0.0247   0.356   0.000   0.079    3.803

The latest clk_core sinks are the gated registers at the end of the
channel branch, at 3.39 ns. That meets the 3.5 ns target with 3% to spare,
short of the 10% kept against the derivation. The channel branch limits
it: its two inverters carry seven drop points each and take 0.93 ns from
the corner, against 0.50 ns for the same distance on the express branch,
and the drop stage over its 300 x 310 um group takes 0.61 ns. The express
end arrives 0.19 ns earlier. clk_half comes to 3.50 ns (13% under 4.0 ns)
and clk_quarter to 3.80 ns (5%), where the divider's own clkbuf_8 takes
0.28 ns and the divider and mux together 1.00 ns. Below one drop point a
gate clone's pins come 0.12 ns after an ungated leaf's in the derivation
(on run 22's placement the cells themselves took 0.47 and 0.25 ns), and
the drop points' own spread of up to 0.15 ns adds to it; the leaf match of section 8.1
brings every leaf element to within one delay cell (0.22 ns) below
clk_core's latest pin. The figures measured in the clock tree stage and
after sign-off extraction are in the run records.

8.4 Leaf bounds
---------------

Clock pins more than 100 um from their leaf buffer move to a leaf of
the same tree within 100 um of them (or within half their distance
from their own buffer, where that is more), or get a leaf buffer of
their own beside them.
A leaf takes other pins only if it drives clock pins alone, and the
move is taken back where a clock pin of that leaf then sees a
transition over 0.20 ns at the slow corner. Changes are judged one at
a time from the nearest group to the furthest, each with the changes
not yet judged in place.
A change is taken back where it makes register clock pins more than
0.10 ns later and later than the latest register of their clock before
the step, or more than 0.10 ns earlier and earlier than the earliest,
so that it widens neither insertion delay nor skew. A clock gate's pin
is held to 0.10 ns either way. A new leaf buffer is fed from the input
net of the leaf buffer it relieves, so that it stands at the leaf's
level. "The same tree" is the tree below one clock source, clock gate
or divided clock mux; SRAM clock pins and clock gates do not move to
another leaf.

On the routed database, a clock pin whose transition at the typical
corner, with the routed wires, exceeds 0.140 ns takes the next larger
tree buffer as its driver; where the driver is the largest tree buffer
already and the pin hangs on a net of the tree's upper levels beside
tree buffers, it moves to the leaf net of the nearest of those buffers
that drives clock pins alone, and so takes its clock one leaf buffer
later, like the registers around it (run 18). The trunk and root wires
are routed again with the changed nets.

9 Budgets
=========

The budgets below are derived from the clocks and the macro views.

================================ =================================================================
Budget                           Figure
================================ =================================================================
Compare                          one core cycle from the coordinate registers to the match buffer
SRAM read to register            half a period less the macro's delay and 10% derate, about 5.5 ns
Half to core, core to quarter    one core period by the default edge relationship
Uplink load at the workload      at most 28 hits, 2 overhead slots per 32 slots of a crossing
Placed setup slack before freeze within 0.67 ns (5% of the period) of zero at the slow corner
Static IR drop                   3% per rail at the typical corner, each SRAM at 8 mW
================================ =================================================================

10 Verification
===============

The testbench is written from this specification and the interface
document. It checks every uplink word against a transaction-level reference
model, reads the counters over the ring, and prints ``FIGURE
hits_per_kcycle`` for the sustained workload and ``FIGURE latency_cycles``
in every run. Its runs are listed in the next table.

============== ====================================================================================
Run            Content
============== ====================================================================================
``smoke``      a few events with hits inside and outside windows
``workload``   every stream at its peak word rate, one header per 64 words, every crossing
               triggered, at most 28 accepted copies per crossing; power activity
``offset``     paired streams that change crossing on different words with unequal counts
``sparse``     one crossing in ten triggered at the input peak
``overrun``    ring overrun and dropped crossings, loss flags on the right events, loss ranges
               128 or more behind, a rewinding header or an aged crossing under an open event
``queues``     multicast bursts into one queue, full queues and lane stalls, an uplink word in
               every clk_quarter cycle while next-event offers are refused, a current-event hit
               beside a lower next-event hit at one free place in every queue
``seeds``      full window table at N, events with no windows, late, out-of-order and wrapping tags,
               stale events 127 and 128 tags behind
``streams``    disabled and silent streams, crossings held across a tag wrap while disabled,
               silent or awake, by every stream, crossings kept over a silence with no event
               open, a disable with a header in flight, a silent stream's crossings behind a
               jump of 128 or 161 that the other streams announce, a loss range behind a jump,
               a stream 118 to 125 behind that catches up in one jump at the other streams'
               header of that crossing, at its clk_half edge and one and two edges later
``registers``  ring register access and module map writes during traffic, max_latency of hits
               that wait in the ring or the match buffer
``reset_core`` core reset alone in mid-traffic after an odd number of ring accesses, a stream's
               first crossing 124 behind the first header after a reset under no traffic
``reset_ring`` ring reset alone in mid-traffic, ring access in the first cycle after release,
               release inside a run of packets at every byte position
``random``     long random traffic
============== ====================================================================================

The checks below are the project's own and cover what the sign-off
command does not measure. Each has a failing case under ``tests/cases``,
which its ``-bad`` make target runs and which must fail.

=================== ============================================================ =====================================
Make target         Check                                                        Failing case
=================== ============================================================ =====================================
``four-state``      Icarus four-state simulation of the RTL and the final         core reset pin left open
                    netlist: no control output unknown after reset
``scan-flush``      every chain of the final netlist shifts a pattern from        chain 3 one flop short
                    ``scan_in`` to ``scan_out`` with exactly its length
``clock-checks``    insertion delay, skew in each domain, the crossing report     two port registers clocked late
                    and the exported clocks, at the slow, typical and fast
                    corners, one corner per session
``crossing-report`` every path between clk_core and a divided clock at the slow   timer report cut short inside a path
                    and fast corners: latencies, skew and both slacks of each
                    endpoint, held to 0.6 ns of skew and no negative slack
``utilization``     utilization by the definition of section 7 at the first       core grown by 10% each way
                    placement, outline of the final database
``check-floorplan`` macros, pin sides, keep-outs and routing layers of the        macros and pins moved, met5 signals,
                    first placement, the flow's scan chain settings, and the      seven scan chains
                    chains where the database has them stitched
``map-reset-check`` every clocked cell behind a port-0 input of a module map      copy B's ``addr0[3]`` moved onto an
                    copy takes clk_core alone and has no asynchronous set or      asynchronously cleared flop
                    clear, and no port reaches those inputs through logic, on
                    the synthesized netlist and the final database
=================== ============================================================ =====================================

The crossing report (``scripts/crossing_report.tcl``) lists every path
between clk_core and a divided clock with its launch and capture latency,
its setup and hold slack and the skew at both ends. Latencies are taken
midway between the setup and hold paths, and skew is the capture latency
less the launch latency.
