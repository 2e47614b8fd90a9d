.. ============================================================================
.. 19_eco_sizing.rst
.. Setup by resizing in the electrical round; antenna diode trial
.. ============================================================================

=====================================================================
Run 19: setup by resizing in the electrical round (not taken)
=====================================================================

Run 19 took run 17's routed database again (``build/`` of its own, a
copy of run 18's stage results) and ran the ECO stage with one addition
to the electrical round: before the electrical repair, the slow session
resizes cells for setup on the routed parasitics. Run 19b then ran the
stage once more with that addition switched off, as the flow now stands.
Beside them, one more trial of diodes in the electrical round ran on a
copy of run 17's routed database.

Cause and probe
===============

Run 18's sign-off missed setup by 0.459 ns at ss on 39 endpoints, all
inside clk_core, from the window compare's ``g_lane[0].current_event`` to
its match counters and over the seed crossbar to the seed queues. A
repair that adds buffers makes nets that the routed parasitics do not
cover (run 18 record), so the round was to resize only: a resized cell
keeps its nets.

Probes on run 18's final database with its own routed parasitics:

* ``repair_timing -setup`` with buffering, cloning and buffer removal
  off, with the move sequence ``sizeup,swap``, and with ``sizeup`` alone
  stopped each time with SIGSEGV in ``GlobalRouter::addDirtyNet`` on its
  first change (a resize or a pin swap calls the global router's
  callback, and the router held no routes in that session).
* With ``global_route -start_incremental`` first it ran: with a margin
  of 0.05 ns, setup at ss from -0.459 to -0.174 ns (TNS -4.03 to
  -0.41 ns), 51 cells one size up and pins swapped on 9, in 12 s.

A fault found on the way: the round's sessions read the constraints
before ``::clock_tree_built`` was set, so that their port budgets were
the ones for ideal clocks. The first start of run 19 read -1.071 ns at ss
in its repair session, on the output ``seed_ready``, and was stopped. The
sessions now set the flag first. Run 18's repair did not rest on the
budgets: it lists nets by their slew, capacitance and fanout, and clock
pins by their transition. Run 19b, with the flag set first, repeated run
18's changes (below).

Changes
=======

``flow/scripts/eco_electrical.tcl``, ``flow/config.mk``
(``ECO_SETUP_SIZING``): with ``ECO_SETUP_SIZING = 1`` the slow session
starts incremental global routing, resizes and swaps pins for setup to
``ECO_SETUP_MARGIN`` (0.10 ns) on the routed parasitics, and then runs
the electrical repair as in run 18. The constraints are read after
``::clock_tree_built`` is set in both sessions.

Results
=======

============================================ =============== ===============
Figure                                       Run 18          Run 19
============================================ =============== ===============
Setup at ss, routed database (stage view)    -0.450 ns       -0.450 ns
Setup at ss after resizing (repair session)  not resized     -0.236 ns
Cells resized, pins swapped                  0, 0            45, 49
Cells new or changed in all                  5               47
Nets routed again (trunk nets among them)    33 (19)         211 (19)
Router                                       0 violations    0 violations, 460 s
Antenna nets                                 51              50
Setup at ss, sign-off                        -0.45858 ns     -0.66087 ns (58 endpoints, -9.567 ns in all)
Hold at ff, stage view                       +0.025 ns       +0.030 ns
Slew pins over at ss, sign-off               0               2 (0.754 ns, in the seed crossbar)
============================================ =============== ===============

The worst path ends at ``u_window_compare/match_count[10]`` in both runs.
Its arrival at ss went from 18.552 to 18.895 ns, and its required time
from 18.093 to 18.234 ns: the resized path came out 0.34 ns slower once
its nets, and those of the neighbours that legalization moved, were
routed again on the routed block. Run 19 was not taken, and the flow
leaves the resizing off (``ECO_SETUP_SIZING = 0``). Run 18 stays the
block's final database, and release 1.3 its release.

Run 19b
=======

Run 19b ran the ECO stage with the flow of commit ae72122, where the
resizing is off and the sessions set ``::clock_tree_built`` before they
read the constraints, on run 17's routed database. The stage took
1,045 s and made the same five changes and four clock pin moves as run
18, routed the same 33 nets to no violation, and read the same views
(setup -0.459 ns at ss, hold +0.025 ns at ff, no slew miss, 51 antenna
nets). The final DEF and both final netlists equal run 18's byte for
byte. The GDS files differ in their checksum; a GDS holds the time at
which it was written, and their shapes were not compared.

``make signoff SIGNOFF_ARGS=--record RELEASE_RUN='run 18'`` then ran from
a clean checkout of commit 1a3cd44, in an empty environment, with
``build/`` linked to run 19b's stage results. No flow stage ran again;
the target extracted the sign-off parasitics of run 19b's GDS and took
41 min. The sign-off command's verdict was SIGNOFF OPEN with the same 27
passed checks and the same open items (slack, antenna) as release 1.3's
run, ``rebuilt`` passed against the committed views, and the figures it
wrote to ``runs/signoff.csv`` equal release 1.3's. The project's checks
gave the same results as in release 1.3's run.

Antenna trial
=============

The electrical round of run 18's flow, with ``repair_antennas -ratio_margin
30`` on the routed wires after the electrical repair and the new diodes
padded by one site on each side for legalization, on a copy of run 17's
routed database: 157 diodes went in on the 52 nets. The router went from
2,378 to 361 violations and then stopped with DRT-1231 at the reset pin
of ``g_lane[1].u_hit_buffer/g_stream[1].record_tag[20]``, and after that
net's wire came off, at ``record_start[21]``'s: the same pins, in the
same order, as run 18's trial c without the padding. The trial was
stopped there. Diodes on the routed database stay out of the flow.

Not done
========

* A resizing that holds the changed cells' places (so that no neighbour
  moves) was not tried; the kit's cells of one function differ in width.
* The cause of the access point faults at the lane 1 hit buffer's reset
  pins was not found.
