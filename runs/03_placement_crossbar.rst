.. ============================================================================
.. 03_placement_crossbar.rst
.. Placement at twelve windows and the crossbar decision
.. ============================================================================

==============================================
Run 03: Placement at 12 windows, crossbar
==============================================

The 12-window netlist of commit 0b718bf was placed in the first outline.

.. code-block:: text

   Design area 2495112 um^2 54% utilization.
   setup WNS, slow corner                 -1.327 ns
   setup TNS, slow corner               -192.755 ns
   worst hold slack, fast corner           0.053 ns

Grouped by endpoint, the failing paths were the crossbar decision into the
seed queues' valid flags (worst -1.26 ns) and into the match buffers' head
registers (worst -1.03 ns). The path ran from a match buffer head through
the offer of each lane, a count of the lower lanes' offers to the same
queue, a room select, the all-or-nothing reduction and the write enables
of the queue entries, with about 3 ns of wire buffers across the match
core.

Lane l was then allowed to write a queue only when it had at least l + 1
free places, whatever the lower lanes offered (commit 7e392e3). The count
and its select left the path, and the same flow gave:

.. code-block:: text

   Design area 2513497 um^2 54% utilization.
   setup WNS, slow corner                 -0.310 ns
   setup TNS, slow corner                -20.515 ns
   worst hold slack, fast corner           0.052 ns

The rule was withdrawn in commit 3bd5939. The testbench showed that lane 3
then waits while a queue that is not full holds a single entry of the next
event, so the second review's case 4 reached 26 cycles of latency (offset
run, seed 11). The requirements allow a longer latency only for a full
queue, so the placed slack of this run does not count. The crossbar is
back to the exact fit, and its timing is the open item of run 04.

The floorplan check failed on utilization in both runs, 51.06% at the
first placement against 46% within two points, so the outline was grown
for run 04.
