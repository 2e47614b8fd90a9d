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
lockup latches, 1,220 to 1,227 elements each. The scan flush simulation
passed on a netlist written from the clock tree stage, after the nets of
the scan enable tile buffers were renamed apart from the buffers, whose
names they shared (the finish stage now does this).

.. code-block:: text

   SCAN FLUSH PASSED  8 chains, 9766 flops, 17 lockup latches, longest chain 1221 flops

The clock scripts read the clock tree stage with placement parasitics:

============================= ============== ============== ==========
Figure, slow / fast corner    clk_core       clk_half       clk_quarter
============================= ============== ============== ==========
Insertion, greatest (ns)      5.14 / 2.17    4.11 / 1.54    6.78 / 2.62
Skew in the domain (ns)       1.49 / 0.53    0.14 / 0.07    0.42 / 0.26
Exported clock, worst (ns)                   0.41 / 0.16    0.44 / 0.18
============================= ============== ============== ==========

The clk_half to clk_core and clk_core to clk_half crossings kept their
skew inside 0.6 ns at both corners. The clk_core to clk_quarter crossing
(60 paths into the uplink register) saw 2.09 to 2.39 ns at the slow
corner, because the tree builder balanced the clk_quarter tree against
the SRAM branch of clk_core with delay buffers at its root and overshot.
The greatest clk_core latencies are at the SRAM clock pins, which the
builder delays to match its register tree, and that tree has seven
levels of clkbuf_16 from its root at the die centre.

Global routing first ran with the double-width rule on every clock net
above the leaves. The router then gave the rule up net by net in rounds of
extra iterations, 49 iterations in 40 minutes, and the run was stopped.
The rule now covers the root nets and the first level only.
