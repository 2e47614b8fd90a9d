.. ============================================================================
.. 04_outline_exact_fit.rst
.. Outline for 46% and placement with the exact crossbar fit
.. ============================================================================

==================================================
Run 04: Outline for 46%, exact crossbar fit
==================================================

The outline was grown to a die of 2,808 x 1,872 um with a core of
2,787.8 x 1,849.6 um, sized from the 2.381 mm2 of cells and macros that
the 12-window netlist took at its first placement. The macros keep their
x positions and move up by 41.4 um (six routing tiles), so the buffer
block sits in the middle of the taller core and the window table stays
50 um above the south edge. The netlist is that of commit 3bd5939, with
the exact crossbar fit restored.

The flow (``make FLOW_VARIANT=lead place``, 8 threads) reported:

.. code-block:: text

   cells without buffers and ties        47701
   Design area 2391709 um^2 46% utilization.          (global placement)
   Design area 2523858 um^2 49% utilization.          (detailed placement)
   setup WNS, slow corner                 -1.284 ns
   setup TNS, slow corner                -13.485 ns
   worst hold slack, fast corner           0.057 ns

The floorplan check passed, with utilization 46.39% at the first
placement. Stage times were 267 s for synthesis, 20 s for the floorplan,
142 s for global placement and 1,086 s for detailed placement with timing
repair.

Of the 500 worst failing endpoints, nearly all end in the match buffers'
head registers (``front_even``, ``front_odd``) or in seed queue entries,
and all start at a match buffer head (``first_odd``, ``first_even``). The
exact fit is back on the path, and it begins with an OR over the seven
places of the match buffer to learn whether the packer's event has an
entry. A few endpoints lie in the hit buffers' crossing compare and loss
counter.

The reset tree is a chain of 28 buffers from the core reset synchronizer
to the seed queues, met by 0.238 ns of recovery slack with ideal clocks.
It has to become a tree before clock tree synthesis.

The next change keeps, for each lane, whether each event has an entry in
a register of its own (commit 3c8cf4b), which removes the OR from the
start of the path (run 05).
