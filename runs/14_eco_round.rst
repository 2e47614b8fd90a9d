.. ============================================================================
.. 14_eco_round.rst
.. First ECO round on the routed database: clock pins, repair and a new route
.. ============================================================================

=====================================================================
Run 14: ECO round on the routed database
=====================================================================

Run 14 keeps every stage of run 13 up to the routed database
(``5_route.odb``, flow of commit 9ba10d0) and takes the ECO stage's round
(``ECO_ROUNDS = 1``) to its end for the first time, as trials beside the
flow. Its result was worse than the database that it started from, so
the flow stays without a round (``ECO_ROUNDS = 0``), run 13's final
database stays the block's, and the trial's database went no further than
the ECO stage's views. The round's steps, all in ``flow/scripts/eco.tcl``:

1. In the slow corner's session (ss, sign-off's maximum extraction rules):
   clock pins far from their leaf buffer, or with a slow edge, move to a
   nearer leaf of the same tree; an SRAM clock pin with no such leaf gets
   a tree buffer beside it; a register with no such leaf moves next to
   its own leaf buffer.
2. Slew, capacitance and setup repair as before, and then a later clock
   for each register that still misses setup at a data pin: a later leaf
   nearby, or one delay cell ahead of its clock pin.
3. Hold repair in the fast corner's session.
4. Legalisation of the new, resized and moved cells only, incremental
   global routing, and a detailed route of the whole block from its global
   routes.
5. Antenna check, opens check, fill, extraction and both corners' views.

Trials
======

All trials started from run 13's routed database with its extracted
parasitics. Their repair sessions ran at 7 threads, and the full route at
8. The trials ran the stage's script from a copy, through ORFS as the
Makefile runs it; the copy that trial C ran equals the committed
``eco.tcl`` up to the routing section, which the commit changes to the
full route that trial C's database then took in a second session
(``reroute``). The trial copy kept the router's retry in ``load.tcl``;
the commit defines it in ``eco.tcl``, so that the earlier stages, which
also source ``load.tcl``, keep their stamps.

========= ========================================== ==========================================
Trial     Steps                                      Outcome
========= ========================================== ==========================================
A         repair only, incremental detailed route    stopped in the router's first iteration,
                                                     in favour of C
B         clock pins and repair, incremental         stalled: 9,957 markers in the first
          detailed route                             iteration, 1,911 from the 22nd to the
                                                     64th; then the 1,388 nets that those
                                                     markers named were taken off and routed
                                                     again: 11,869, 2,259, and 1,921 70% into
                                                     the third iteration, where the router
                                                     stopped on a pin without access point
B, first  as B                                       legalisation failed: moved registers were
                                                     locked in place (fixed, below)
C         clock pins, repair, later capture clocks,  stalled like B (10,100, then 1,983 from
          incremental detailed route                 the 12th iteration to the 64th)
C, route  C's database with every signal wire taken  0 markers after 17 iterations (1 h 46 min with pin
                                                     access), but setup -1.977 ns at ss and 118
                                                     antenna nets (below)
          off, routed again from the guides at 8
          threads
========= ========================================== ==========================================

Trial B's first run stopped in legalisation: the script locked every
placed cell whose master had not changed, and so also the registers that
the clock step had moved, which then overlapped their new neighbours. It
now locks a cell only if its master, place and orientation are all
unchanged. In trial C's first run the later-clock step put a delay cell
ahead of the clk_half divider register for a setup miss at its scan input
(SCD); the flow times scan inputs at the core clock's period with scan_en
free, where sign-off times them in shift mode at 40 ns, so scan inputs no
longer count, and the run was started again.

The router's retry after DRT-1231 now takes off the wire of every pin
that the log names, where it took off only the last (run 13's next step).
Each incremental trial stopped once, at
``u_window_loader/issued_valid$_DFF_PN0_/RESET_B``, and went on.

The incremental route stalled in both B and C with the same picture: the
iterations after about the seventh took seconds each and removed almost
nothing, and the markers were shorts and spacing on met1 to met4, most of
them in the middle channel between x = 1,300 and 2,600 um. Why the router
leaves them was not found. Trial C's session was to stop after its route;
it went on through an antenna round and its views on a database with
1,983 markers (setup -0.905 ns, 471 slew pins at ss, 4 antenna nets).
Those figures are of a database with shorts and decide nothing.

Clock pins and repair (trial C)
===============================

============================================ ========================
Step, slow corner session                    Result
============================================ ========================
Clock pins moved to a nearer leaf            42
SRAM clock pins given a tree buffer          9
Registers moved next to their leaf buffer    29
Pins over 0.22 ns at ss left as they were    12 (setup slack under
                                             2 ns, or clock gates)
Slew and capacitance repair                  242 and 7 found; 126
                                             cells resized, 39
                                             buffers in 141 nets
Setup repair (estimate, 97 endpoints)        -0.395 to -0.158 ns
Later capture clocks                         2 delay cells
                                             (match_count[10],
                                             g_seed[6] entry_valid[0])
Second setup repair (estimate)               -0.144 ns, on the clk_half
                                             divider's scan input only
Hold repair, fast corner session             4 buffers
============================================ ========================

The repair sessions time the nets that they change by estimate (EST-0027),
since those nets have no extracted wires yet; the figures above are such
estimates.

Result of the full route (trial C)
==================================

The ECO stage's views of the routed, filled trial database, each corner
alone with sign-off's extraction rules, against run 13's routed database:

======================= ============ ============ ============ ============
Figure                  Run 13, slow Run 14, slow Run 13, fast Run 14, fast
======================= ============ ============ ============ ============
Setup WNS               -0.395 ns    -1.977 ns    +3.722 ns    +3.726 ns
Setup TNS               -10.571 ns   -25.662 ns   0            0
Hold WNS                +0.428 ns    +0.141 ns    +0.097 ns    +0.051 ns
Slew pins over          153          351          0            54
Capacitance pins over   2            24           0            5
Antenna nets            91           118
======================= ============ ============ ============ ============

The router left no marker and the opens check found none among 65,530
nets; the design area is 2,592,543 um2. The worst setup endpoints are two
of the registers that the clock step moved, ``u_event_packer/hit_slots[4]``
(-1.977 ns, moved 217 um) and ``hit_slots[5]`` (-0.838 ns, 193 um): the
step read at least 2 ns of slack on each of their pins before the move,
but the slack came from the nets as routed, and the move lengthened them.
Behind them the window compare's match counters miss by up to 0.594 ns
and a seed queue by 0.583 ns, worse than run 13: a new route of the whole
block does not keep the wires that the earlier repairs were made on, and
the repair before it timed its own changes by estimate. The slew and
capacitance pins, and the 27 antenna nets more, come with that route.

So the round, as it stands, is no improvement. The stage's script keeps
the round's steps for the next attempt, with ``ECO_ROUNDS = 0`` in the
flow, which reports the views of the routed database and passes it on
unchanged, as in run 13.

What the attempt shows
======================

* Moving registers is not safe on slack read before the move; a moved
  register needs its nets re-estimated at the new place, or the step
  should move pins only.
* An incremental detailed route on this routed block stalls at about
  1,900 markers; a full route from the guides converges (0 markers) but
  loses the timing of the routes that repair was made on. The next
  attempt should repair after the full route, on its extracted wires,
  with changes small enough to leave the wires in place, or route the
  changed nets with the rest of the block held.
* The clock pins far from their leaf buffers (the cause of the clock pin
  slew at tt and of the clk_half to clk_core crossing misses) remain a
  clock tree stage matter: leaf clusters that the tree builder keeps
  tight, rather than moves after routing.

Counted as attempts
===================

This run is an attempt on setup (after run 12's one-corner sessions and
run 13's second repair at global routing), on the capacitance of the SRAM
read outputs (repair on the routed database, first targeted attempt), on
the clock pin slew at tt (clock pins moved to nearer leaves, first
targeted attempt) and on the antenna nets (a round on the routed block).
None of these closed; each miss stays in ``signoff/pending`` with run
13's figure.

Not done in this run
====================

* No database of this run went to finish, GDS or sign-off; the sign-off
  figures in the README stay those of run 13's release run.
* The ECO stage ran again in the flow with ``ECO_ROUNDS = 0`` and its
  changed script and settings, on run 13's routed database (``make
  gds``), so that the stage stamps match the committed files; its views
  read as run 13's: setup -0.395 ns (TNS -10.571 ns) at ss, hold
  +0.097 ns at ff. The finish stage ran after it and wrote the final
  database and GDS again; no sign-off run was made on them.
