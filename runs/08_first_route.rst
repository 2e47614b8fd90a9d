.. ============================================================================
.. 08_first_route.rst
.. Clock trees without the port buffer detour, routing, GDS and sign-off
.. ============================================================================

==========================================================
Run 08: Clock trees, routing, GDS and the first sign-off
==========================================================

The placed design of run 07 (frozen RTL of commit 4c2948b, floorplan of
commit 04038b8, chain order of commit 97cf333) was taken through the clock
tree stage again and then through global routing, detailed routing, fill,
the final database and GDS, with the scripts of commit 53e0082, at eight
threads (fourteen in detailed routing).

Clock trees
===========

Run 07 left clk_quarter at 6.76 ns of insertion delay. Its tree ran from
the root buffer at the south-west corner to the east edge and back to the
registers at the centre: the port buffer that placement had put in front
of the clk_quarter_out port was the one sink of the clock's macro tree, so
the tree builder put that tree's root beside the port. clk_half had the
same detour to the west edge. The clock tree stage now removes both port
buffers; each exported clock port keeps its own driver, which is off the
tree while the tree is built and is hung on the nearest leaf after.

The clock scripts read the clock tree stage with placement parasitics
(``scripts/clock_checks.tcl``, one corner per session):

============================= ============== ============== ==============
Figure, slow / fast corner    clk_core       clk_half       clk_quarter
============================= ============== ============== ==============
Insertion, greatest (ns)      5.14 / 2.17    3.84 / 1.44    4.60 / 1.84
Skew in the domain (ns)       1.61 / 0.58    0.13 / 0.06    0.42 / 0.26
Exported clock, worst (ns)                   0.41 / 0.16    0.38 / 0.15
============================= ============== ============== ==============

The crossings between clk_core and both divided clocks now keep their
skew inside 0.6 ns at both corners: clk_core to clk_quarter (60 paths
into the uplink register) reads -0.11 to 0.32 ns at the slow corner,
against 2.06 to 2.49 ns in run 07. The one path that the script still
fails is the scan path from the last lockup latch of the clk_quarter tree
into a divider register on the clock root (skew -3.66 ns at slow, -1.38 ns
at fast, slack 5.26 ns setup and 6.46 ns hold at slow). clk_core still
misses its insertion delay and, at the slow corner, its skew: the SRAM
clock pins are the latest sinks (the tree builder delays them to match its
register tree) and the register tree itself starts at 3.53 ns.

A trial on the same placement took the 14 SRAM clock pins off the tree
while it was built and hung each on the nearest leaf of the register tree
after. clk_core skew fell from 1.61 to 0.94 ns at the slow corner, but
the register tree came out slower (3.53 to 4.14 ns at its earliest sink),
clk_half and clk_quarter missed their insertion delay and clk_quarter its
skew, and three functional crossings and the clk_half_out port went over
their limits. It was not taken.

Repair after the tree inserted 536 buffers for 364 slew violations and
1,754 hold buffers. The stage ended at 2,593,188 um2 (50%).

Global routing
==============

Run 07's global routes never converged because the router gave up the
wide rule of clock nets one net at a time, each in a round of extra
iterations. This run takes every rule that the tree builder set off the
nets (124), and puts the double-width, double-spacing trunk rule on the
nets of the three root buffers only. The router then ran its 15 extra
iterations once:

.. code-block:: text

   met1            694826        195206           28.09%             2 /  2 / 67
   met2            687621        200747           29.19%             0 /  5 / 303
   met3            620138        136779           22.06%             3 /  0 / 124
   met4            394302         54154           13.73%             1 /  3 / 100
   Total          2396887        586886           24.49%             6 / 10 / 594

The congestion report lists 595 tiles, all at the SRAMs: 274 inside the
outlines of lane 1's buffer, the module map copies and the window table,
where every track is blocked and a pin is reached, 103 in the 91 um
channel between lane 1's buffer and map copy A, and most of the rest
along the edges of map copy A. Usage is 24% on average. The stage goes on with this
overflow (``-allow_congestion``).

A first attempt repaired antennas in the global routing stage. Each round
of diodes reran global routing incrementally; with the overflow that
stays, the router gave up the trunk rule of the clk_quarter root net and
was still in its extra iterations 35 minutes later, and it was stopped.
Antennas are now repaired after detailed routing only.

Repair with global routing parasitics fixed 650 slew violations and took
setup from -2.381 to -0.341 ns at its own count, and inserted 113 hold
buffers. The stage report, both corners loaded:

.. code-block:: text

   stage                              5_1_grt
   setup WNS, slow corner                 -0.678 ns
   setup TNS, slow corner                 -7.087 ns
   worst hold slack, fast corner          -0.242 ns
   Design area 2606141 um^2 51% utilization.

The setup misses are in the match core (window_compare front and match
counters, seed_crossbar accepted count). The hold miss is a scan data pin
in clk_half. The global routes left 540 nets over the antenna rule.

Scan chains and the four-state simulation
=========================================

The chains came out as in run 07: eight chains of 1,220 to 1,228
elements, 9,766 flops and 17 lockup latches. A netlist written from the
clock tree stage (with the tile buffers' nets renamed, as the finish stage
does) passed the scan flush:

.. code-block:: text

   SCAN FLUSH PASSED  8 chains, 9766 flops, 17 lockup latches, longest chain 1221 flops

The four-state simulation of the same netlist failed:

.. code-block:: text

   ERROR at 4488000 ps: uplink header f0000000, tag 01 expected
   ERROR at 10034000 ps: the event of crossing 1 was not sent on the uplink
   NOTE  813 samples checked, 717 unknown, 9 uplink words
   NOTE  scan_out unknown in 717 samples
   FOUR-STATE FAIL: 717 unknown samples, 2 errors

Four chains (1, 4, 5 and 6) end on flops that have no reset, so their
scan_out bits stay unknown in the functional mode, where they follow the
last flop of the chain. Ending each chain on a flop with a reset, or
holding scan_out low outside the test mode, would remove this; neither is
done yet. The wrong header has the header's upper byte and the tag of the
word before it. In the netlist the divided clocks rise one flop delay
after clk_core, at the same time step as the packer's word changes, so the
uplink register can take some bits of the new word and some of the old.
This is the same-edge ordering that section 6.9 of the specification
describes for the RTL; it has not been shown to be the only cause, and
the item stands in ``signoff/pending``.

Detailed routing
================

Detailed routing ran at fourteen threads from the repaired global routes
(the stage's first attempt stopped at once on a deprecated argument,
DRT-0509). Violations after each of the first iterations:

.. code-block:: text

   iteration 0   73,768   11.7 minutes
   iteration 1   50,548
   iteration 2   48,101
   iteration 3   16,524   17.4 minutes (met1 shorts 8,718, met1 spacing 5,769)
   iteration 4    7,361   10.8 minutes
   iteration 5    4,437    8.8 minutes
   iteration 6    2,918    6.3 minutes
   iteration 7    2,192
   iteration 8    1,774   10.4 minutes (met1 shorts 723, met1 spacing 634)
   iteration 9    1,410

The report of iteration 5 places the violations in the match core, not at
the SRAM pins: 437 in the 100 um square at (2100, 900) um at the mouth of
the channel between the module map copies, 389 at (2200, 1000) and 376 at
(2700, 1000), and by net most in the seed queues of seeds 2, 4 and 8 and
in window_compare. Global routing had reported 36 overflowed tiles in the
first of those squares and none or two in the other two, so its met1
adjustment (0.30) gave the router more room there than the detailed
router found; the match core's logic is placed at the global placement
density of 0.60. From iteration 7 the router used about
five of its fourteen threads, since the violations lie in few regions.

The run was stopped after iteration 9, at 1,410 violations and about 20%
fewer per iteration, because it could not end, repair antennas and fill
before this record had to be written. The stage saves its database only
at its end, so run 08 left no routed database, and fill, the final
database, GDS and the sign-off run did not run.

Trial for the next run
======================

Two first placements were routed globally without repair, with met1 and
met2 adjustments of 0.45 and 0.35 in place of 0.30 and 0.25 so that the
global router sees about the room that the detailed router found:

.. code-block:: text

   placement density 0.60   1,232 overflow, 202 of its tiles in the match core (x from 1,900 um, y 700 to 1,600 um)
   placement density 0.50     875 overflow,  98 of its tiles in the match core

Most of the remaining tiles lie over and beside map copy A and lane 1's
buffer. The next run places at a density of 0.50, keeps logic out of the
channels of at most 150 um between SRAMs by soft blockages over their whole
length (the 91 um channel between lane 1's buffer and map copy A held 103
overflowed tiles here), and routes globally with met1 and met2
adjustments of 0.45 and 0.35.

Not checked in this run: fill, the final database, GDS, antennas on
routed wires, DRC, LVS, IR drop, timing with extracted parasitics, every
sign-off check that needs the routed database, and the clock scripts on a
routed database.
