.. ============================================================================
.. 02_placement_compare_fanout.rst
.. First placement and the event bit fanout in the compare
.. ============================================================================

===============================================
Run 02: First placement, compare fanout
===============================================

The 16-window netlist of commit c219257 was placed in the first outline
(die 2,670 x 1,780 um) with ``make place``. Timing is at the slow corner
with ideal clocks, 5% derates, 10% on the SRAMs and the clocks'
uncertainty.

The detailed placement stage reported these lines.

.. code-block:: text

   Design area 2632770 um^2 56% utilization.
   setup WNS, slow corner                 -3.647 ns
   setup TNS, slow corner              -1394.129 ns
   worst hold slack, fast corner           0.049 ns

The worst path started at a lane's ``tok_event`` register, which chose the
bounds of every window from one of the two banks: about 400 mux selects per
lane, spread over the whole compare array. The resizer drove them through a
chain of about twenty buffers of 0.35 to 0.45 ns each.

The compare was changed to test each hit against both banks and to choose
one match bit per window with the event bit (commit cb50a0b). The event bit
now drives twelve loads per lane. The price is a second set of range
comparators, about 3,100 cells.

A second variant of this run with a larger outline gave a worst slack of
-2.962 ns and a total of -729.3 ns at 49% utilization, with the same worst
path, so the outline was not the cause.
