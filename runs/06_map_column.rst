.. ============================================================================
.. 06_map_column.rst
.. Global route trial and the module map column
.. ============================================================================

==================================================
Run 06: Global route trial and the map column
==================================================

The first placement of the RTL with the local queue reset (commit 4c2948b
less its divider clear, floorplan of commit 7b609a7) was routed globally
without repair, at four threads, with the layer adjustments of the flow
(0.45, 0.35, 0.10 and 0.10 on met1 to met4). The router took 18 minutes
and 30 extra iterations and ended with congestion.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            489715        142435           29.09%             3 /  2 / 1150
   met2            581897        204829           35.20%             1 /  2 / 1992
   met3            619910        177670           28.66%             3 /  1 / 226
   met4            394574         61993           15.71%             1 /  1 / 450
   Total          2086096        586927           28.14%             8 /  6 / 3818

The congestion report was sorted by place. About 92% of the overflow lay
in routing tiles of zero capacity over the SRAMs, where the router had
pushed wires that found no room in the channels. The channels that ran
out were the 106 um channel between the window table and module map copy
A, which carried the lanes 0 and 1 traffic to the match core together with
the table's read data and copy A's first port, and the 61 um channel
between the hit buffers and the map column.

The window table left the column. It now lies under the match core at R0,
its read data facing north into the window loader, with the seed loader in
the gap below it and the seed pins moved under it. The two map copies
spread apart and leave a 148 um channel in line with the middle channel of
the hit buffers, into which both copies' second read ports face, and the
column moved 30 um east so that the channel west of it is 91 um wide.

=========================== ================= =================
Macro                       Before (x, y um)  After (x, y um)
=========================== ================= =================
Window table                1,667, 55         2,270, 55
Module map copy A           1,667, 559        1,697, 455
Module map copy B (MX)      1,667, 1,021      1,697, 1,000
=========================== ================= =================

Every top edge stays about 1.15 um above a 6.9 um routing tile line. The
same trial on the placement of the new floorplan (commit 4c2948b) gave no
gain:

.. code-block:: text

   met1            535175        179538           33.55%             2 /  1 / 1187
   met2            581460        199729           34.35%             1 /  3 / 2422
   met3            620070        156573           25.25%             3 /  1 / 592
   met4            394301         64301           16.31%             1 /  2 / 225
   Total          2131006        600141           28.16%             7 /  7 / 4426

The overflow had moved into the middle channel of the hit buffers and the
channel between the map copies, from x 900 to 2,200 and y 800 to 1,000,
where all four lanes' traffic to the match core runs and where the placer
had packed the lane readers and coordinate units at the target density.
The nets named most often were those of the coordinate units, the module
map, the window compare and the control registers. The upper row of hit
buffers and map copy B moved 103.5 um north (15 routing tiles), so the
middle channel is 204 um wide and the channel between the map copies 251
um. The third trial gave:

.. code-block:: text

   met1            535725        162437           30.32%             2 /  1 / 123
   met2            581460        181456           31.21%             0 /  2 / 227
   met3            620138        155947           25.15%             2 /  0 / 117
   met4            394302         56030           14.21%             1 /  1 / 72
   Total          2131625        555870           26.08%             5 /  4 / 539

The rest lies at the east corners of both map copies, where the lanes'
traffic enters the match core beside copy A's and copy B's second ports,
and in the 91 um channel west of the map column.

=============================== ======== =========== =============
Floorplan                       Overflow Time (min)  WNS, routed
=============================== ======== =========== =============
Table in the map column         3,818    18          not read
Table under the match core      4,426    22          -8.59 ns
Middle channels 204 and 251 um  539      20          -6.92 ns
=============================== ======== =========== =============

The slack in the last column is read with the routed wire estimates and
ideal clocks, before any repair. Its worst paths ran from a coordinate
register to the window compare over nets of 0.7 pF, which the repair after
global routing in the flow buffers, and the core reset reached the module
map through a chain of 27 buffers (12.6 ns, recovery met by 0.64 ns).
