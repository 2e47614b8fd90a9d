.. ============================================================================
.. 05_match_buffer_flags.rst
.. Placement with registered match buffer flags
.. ============================================================================

==================================================
Run 05: Registered match buffer flags
==================================================

Commit 3c8cf4b keeps, in each lane's match buffer, whether each event has
an entry in a register of its own, so the crossbar decision no longer
starts with an OR over the seven places. The outline and every flow
setting are those of run 04. The run used four threads
(``make FLOW_VARIANT=lead2 NUM_CORES=4 place``) because run 04 and a CI
check ran beside it.

.. code-block:: text

   cells without buffers and ties        47669
   Design area 2392940 um^2 46% utilization.          (global placement)
   Design area 2520764 um^2 49% utilization.          (detailed placement)
   setup WNS, slow corner                 -0.450 ns
   setup TNS, slow corner                 -1.577 ns
   worst hold slack, fast corner           0.055 ns

The worst slack is inside the 0.67 ns that the plan allows before RTL
freeze. The failing endpoints that remain are the match buffer count and
the accepted-hit strobe behind the crossbar decision, and one crossing
compare register in a hit buffer.

The table below compares the runs on the grown outline. The failing
endpoints are those that the resizer's last repair pass reported.

=== ======= ======== ======== ========= =================
Run Commit  WNS (ns) TNS (ns) Hold (ns) Failing endpoints
=== ======= ======== ======== ========= =================
04  3bd5939 -1.284   -13.485  0.057     51
05  3c8cf4b -0.450   -1.577   0.055     7
=== ======= ======== ======== ========= =================

Not checked in this run: global routing, clock tree and anything after
them. A trial global route of run 03b's placed design, on the first
outline, left an overflow of 14,796 (met1 5,649, met2 7,744, met3 877,
met4 526) over the column of the window table and the module map copies,
and its slack fell to -4.2 ns with routed wire estimates. The routing of
that column is the first open item of the next pass.
