.. ============================================================================
.. 20_sram_edge_trial.rst
.. SRAM top edges nearer the routing tile line, judged at global routing
.. ============================================================================

=====================================================================
Run 20: SRAM top edges 0.80 um above a tile line (trial, not taken)
=====================================================================

Every global route since run 13 overflowed in a few tiles of one row,
y 627.9 to 634.8 um, along the top edge of the lane 0 and lane 1 hit
buffer SRAMs, on read data nets whose pins leave the macros there (run
17: 34 overflow in three tiles, at x 441.6, 1,352.4 and 1,366.2 um, each
with a vertical capacity of 1). Each SRAM's top edge stands 1.15 um above
a 6.9 um routing tile line (floorplan table in ``flow/scripts/macros.tcl``,
run 06), so the macro takes the lowest 1.15 um of that tile row. Top edges
nearer the tile line may leave the row more capacity.

Run 20 lowered every SRAM by 0.35 um, so that each top edge stands
0.80 um above a tile line (y of the hit buffers 201.28 and 1,236.28 um, of
the module map copies 199.62 and 1,262.22 um, of the window table
54.72 um, from the core's south-west corner; x unchanged), and ran the
flow from the floorplan to the first global route on a copy of run 19b's
stage results, with the flow of commit 1a3cd44 otherwise. The change was
made in a scratch checkout and not committed. The run was stopped after
the first global route, which is where the overflow is judged.

=============================== ================== ==================
Figure (first global route)     Run 17             Run 20
=============================== ================== ==================
Overflow                        34                 32
Largest overflow, H / V         2 / 2              1 / 1
Tiles in the congestion report  3                  1
Wire length                     5,215,606 um       5,214,571 um
=============================== ================== ==================

The one tile left (x 1,449.0 to 1,455.9 um) lies in the same row, on two
read data nets of lane 1 (``g_lane[1].read_data[21]`` and ``[30]``), with
a vertical capacity of 1 and a usage of 2. The offset moved the overflow
along the row and did not remove it, and run 12's routes, with the 1.15 um
offset, had none; the difference between the two runs is within what
runs of one floorplan have shown (0 to 63). Not taken: the floorplan
keeps its offsets, and the overflow stays open in ``signoff/pending``.

Not done
========

* The tiles' capacity was not read tile by tile, and no offset other
  than 0.80 um was tried.
