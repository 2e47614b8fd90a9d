.. ============================================================================
.. 07_first_pass.rst
.. Scan chains, clock trees and routing of the frozen RTL
.. ============================================================================

==================================================
Run 07: Scan chains, clock trees and routing
==================================================

The RTL of commit 4c2948b (the frozen RTL) was placed with the floorplan of
run 06 (commit 04038b8) and taken through scan stitching and the clock
trees with the scripts of commit 0e09f8d, at eight threads.

.. code-block:: text

   cells without buffers and ties        47847            (synthesis)
   utilization at global placement       46.41 %          (scripts/utilization.tcl)
   Design area 2519703 um^2 49% utilization.              (detailed placement)
   setup WNS, slow corner                 -0.061 ns       (detailed placement)
   setup TNS, slow corner                 -0.110 ns
   worst hold slack, fast corner           0.053 ns

Scan stitching made eight chains of 1,221 flops (9,766 in all) with 17
lockup latches, 1,220 to 1,228 elements each. The scan flush simulation
passed on netlists written from the clock tree stage of commits 0e09f8d and
97cf333, after the nets of the scan enable tile buffers were renamed apart
from the buffers, whose names they shared (the finish stage now does
this). Each run took about four minutes in Icarus.

.. code-block:: text

   SCAN FLUSH PASSED  8 chains, 9766 flops, 17 lockup latches, longest chain 1221 flops

The clock scripts read the clock tree stage of commit 97cf333 (the chain
order fixed below) with placement parasitics. The stage of commit 0e09f8d
gave the same figures within 0.35 ns.

============================= ============== ============== ==========
Figure, slow / fast corner    clk_core       clk_half       clk_quarter
============================= ============== ============== ==========
Insertion, greatest (ns)      5.14 / 2.17    4.46 / 1.68    6.76 / 2.61
Skew in the domain (ns)       1.61 / 0.58    0.13 / 0.06    0.42 / 0.26
Exported clock, worst (ns)                   0.41 / 0.16    0.40 / 0.16
============================= ============== ============== ==========

The clk_half to clk_core and clk_core to clk_half crossings kept their
skew inside 0.6 ns at both corners. The clk_core to clk_quarter crossing
(60 paths into the uplink register) saw 2.06 to 2.49 ns at the slow corner
and up to 0.79 ns at the fast one, because the tree builder balanced the
clk_quarter tree against the SRAM branch of clk_core with delay buffers at
its root and overshot. One more clk_quarter to clk_core path is the scan
path through the last lockup latch into a divider on the clock root, whose
scan data pin keeps its setup and hold checks in the functional mode
(skew -5.82 ns, slack 2.97 ns setup and 8.54 ns hold).
The greatest clk_core latencies are at the SRAM clock pins, which the
builder delays to match its register tree, and that tree has seven
levels of clkbuf_16 from its root at the die centre.

Global routing first ran with the double-width rule on every clock net
above the leaves. The router then gave the rule up net by net in rounds of
extra iterations, 49 iterations in 40 minutes, and the run was stopped.
The rule was cut back to the root nets and the first level, and the second
run again spent over an hour in such rounds. A trial on the same clock
tree database with every non-default rule removed (including the 123 that
the tree builder sets itself) showed the cause:

.. code-block:: text

   met1            694949        281385           40.49%             9 /  1 / 16084
   met2            687621        381270           55.45%             1 / 13 / 69880
   met3            620138        187770           30.28%             6 /  2 / 3647
   met4            394302        135129           34.27%             1 /  7 / 11075
   Total          2397010        985554           41.12%            17 / 23 / 100686

The demand was 1.8 times that of the placed design (26% usage, 539
overflow in run 06). The scan stitching sorted the flops of a tree by the
band first and by the position along the band last, so the last sort put
them in order of x over the whole height of the die, and every chain step
jumped between bands up to 1.8 mm apart. The same order made most of the
2,706 slew violations that repair found after the tree. The chains shifted
correctly, since the flush does not see wire length. The sorts are now in
the right order, and the clock tree stage and global routing run again
from the placed design.

With the chain order fixed, repair after the tree found 364 slew
violations and inserted 536 buffers. Global routing then ran its first 15
extra iterations in a few minutes, but again entered rounds in which it
gave up the non-default rule of one to three clock nets per round, and it
had not finished when the run was stopped for this record. No global route
of the clock tree stage has converged, so detailed routing, fill, GDS and
the sign-off run have not run. The next runs take the tree builder's
non-default rules off all but the root nets before global routing.

Not checked in this run: detailed routing, antennas, DRC, LVS, IR drop,
timing with extracted parasitics, and every sign-off check that needs the
routed database.
