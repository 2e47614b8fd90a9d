.. ============================================================================
.. 09_spread_match_core.rst
.. Lower placement density, free channels and realistic global routing
.. ============================================================================

==================================================================
Run 09: Lower placement density, free channels, tighter met1/met2
==================================================================

The frozen RTL (commit 4c2948b) was placed again with the settings of
commit b84afac: placement density 0.50 (was 0.60), soft blockages over the
whole length of every channel of at most 150 um between two SRAMs (was
20 um at each end), and met1 and met2 global routing adjustments of 0.45
and 0.35 (were 0.30 and 0.25). The clock tree stage is that of commit
c16bf9e. Eight threads.

.. code-block:: text

   Design area 2527603 um^2 49% utilization.     (detailed placement)
   setup WNS, slow corner                 -0.174 ns
   setup TNS, slow corner                 -0.594 ns
   worst hold slack, fast corner           0.052 ns

   Design area 2604472 um^2 51% utilization.     (clock tree stage)
   setup WNS, slow corner                 -1.825 ns   (scan_en at its 6.7 ns budget)
   worst hold slack, fast corner          -0.599 ns   (both corners loaded)

Placement repair inserted 9,897 buffers for 4,313 slew violations. Repair
after the tree inserted 550 buffers for 365 slew violations and 1,977 hold
buffers. The chains are those of run 08 in length: 1,220 to 1,228
elements, 17 lockup latches.

The clock scripts on the clock tree stage, placement parasitics:

============================= ============== ============== ==============
Figure, slow / fast corner    clk_core       clk_half       clk_quarter
============================= ============== ============== ==============
Insertion, greatest (ns)      5.30 / 2.22    4.06 / 1.50    5.00 / 1.96
Skew in the domain (ns)       1.27 / 0.50    0.48 / 0.21    0.52 / 0.30
Exported clock, worst (ns)                   0.85 / 0.34    0.35 / 0.13
============================= ============== ============== ==============

With the logic spread wider, the clk_core register tree starts later
(4.03 ns at its earliest sink, against 3.53 ns in run 08), while the
clk_half tree does not follow it. Both clk_half crossings now miss 0.6 ns
at both corners (clk_half to clk_core up to 1.67 ns at slow, clk_core to
clk_half down to -1.07 ns), and clk_half_out misses its 0.5 ns at the slow
corner. clk_core to clk_quarter still meets (-0.33 to 0.21 ns). The tree
builder balances the divided trees against clk_core only by the delay
buffers that it puts at their roots, and not closely; the divided roots
need to be delayed to the clk_core tree by the flow itself.

Global routing
==============

With the tighter met1 and met2 adjustments (less room than run 08 gave
it) the router ran its 15 extra iterations once and ended with 108
overflowed edges, against 594 in run 08:

.. code-block:: text

   met1            535415        179785           33.58%             1 /  0 /  5
   met2            581460        204549           35.18%             0 /  2 / 43
   met3            620138        163851           26.42%             2 /  0 / 51
   met4            394302         63791           16.18%             1 /  1 /  9
   Total          2131315        611976           28.71%             4 /  3 / 108

The congestion report lists 56 tiles, none inside an SRAM outline (run
08: 274) and 19 in the match core. Repair with
global routing parasitics had not ended when this record was written, so
this run has no global routing stage database and no slack at that stage.

Not checked in this run: timing at global routing, detailed routing and
everything after it, the scan flush and the four-state simulation of its
netlist.
