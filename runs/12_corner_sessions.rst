.. ============================================================================
.. 12_corner_sessions.rst
.. One-corner repair sessions, wider middle channel, smaller leaf clusters
.. ============================================================================

=====================================================================
Run 12: One-corner repair sessions and the wider middle channel
=====================================================================

Run 12 starts from run 11's netlist (commit e6ee519, packed seed queue
array) with the floorplan that moves the SRAM rows out to about 200 um
from the south and north core edges (commit d4bda4e). Its tree stage and
global routing stage load one corner a session (commits a3fcd7e and
16ff280). Eight threads, seed 1, ``ECO_ROUNDS = 0``.

Floorplan and placement
=======================

The floorplan and placement stages are the ``fp_wide`` trial of run 11's
record, run with the same scripts and netlist. The macro script of the
committed floorplan differs from the trial's copy in its comments only,
so the trial's databases were taken as run 12's and the stage stamps
written for them.

Why the repair sessions changed
===============================

With both corners loaded in one session, OpenSTA gave the divided clocks
the other corner's source latency. Run 11's flow read -0.325 ns of setup
and -0.864 ns of hold at global routing where sign-off read -1.011 ns and
-0.023 ns, and the hold repair of that stage put hold buffers on long
wires (sign-off's worst slew, 3.0 ns at ss, was on two of them). From the
tree stage on, each stage now repairs slew, capacitance, setup and hold
in a session with the slow corner alone, and ends with a session that
loads the fast corner alone and repairs hold
(``flow/scripts/corner_hold.tcl``). The global routing stage hands its
routes to that session as segments (``write_global_route_segments``); a
trial on the ``fp_wide`` database read the same slack after reading them
back (-0.309 ns, TNS -5.739 ns at ss) as the session that routed.

Clock tree stage
================

Four versions of the stage ran on the same placement. The first had run
11's leaf clusters (30 sinks within 100 um); its structure report is
given for comparison, and the stage stopped after its fast-corner session
on an edit of the stage script made while it ran (OpenROAD reads a script
as it goes).
The second added a skew balance: delay cells ahead of every subtree and
register more than 0.1 ns before the tree's latest register. It cut
clk_core's spread within its register tree, but its first pass took a
delay cell at 0.15 ns where the cells measured 0.17 to 0.40 ns, the clock
gates' registers then came out 0.4 to 0.5 ns early against the others and
took three cells each in the group match, and the flow's repair met a
clock gate enable path at -1.885 ns. It was dropped, and the balance
script is not part of the flow. The third has leaf clusters of 20 within
70 um, and the fourth, taken, also lets an exported clock leave from its
leaf or from that leaf's input net, whichever brings the port nearer the
middle of its clock's registers. The third and fourth gave the same trees.

From ``4_1_cts_structure.rpt`` (ss, placement parasitics):

============================== =================== =================== ==================
Point                          Clusters 30, 100 um Skew balance        Taken
============================== =================== =================== ==================
Tap buffer                     1.658 ns            1.649 ns            1.649 ns
clk_core                       4.629 to 5.935 ns   6.218 to 7.586 ns   5.688 to 6.394 ns
clk_half                       5.182 to 5.445 ns   6.980 to 7.212 ns   5.913 to 6.110 ns
clk_quarter                    5.070 to 5.378 ns   7.130 to 7.348 ns   5.943 to 6.250 ns
Ring registers, shift mode     not matched         7.391 ns            6.302 ns
Delay cells                    6                   79 and 392          42
============================== =================== =================== ==================

The ring branch took 14 delay cells in the taken stage. Clock pins over
150 ps of slew at the typical corner, placement parasitics: 935 with the
earlier clusters and 131 with the taken ones, most of them behind five
clk_half leaf buffers of 21 to 22 pins.

``scripts/clock_checks.tcl`` on the stage's database (``4_cts.odb``,
placement parasitics):

========= =============== ============= =============== ============ ===============
Corner    clk_core (ns)   clk_core skew crossing skew   clk_half_out clk_quarter_out
========= =============== ============= =============== ============ ===============
ss        5.398 to 6.071  0.673         -0.259 to 0.389 0.108        0.155
tt        3.172 to 3.570  0.399         -0.264 to 0.350 0.082        0.111
ff        2.192 to 2.476  0.283         -0.222 to 0.278 0.069        0.089
========= =============== ============= =============== ============ ===============

Every crossing and both exported clocks meet their limits at every corner
in the tree stage. clk_core misses 0.6 ns of skew at ss by 73 ps, and its
insertion delay misses 3.5 ns at ss and, by 70 ps, at tt. Before the
exported clocks were moved, clk_half_out read 0.571 ns at ss from its
leaf.

The stage's repair read setup -0.254 ns (TNS -3.49 ns) at ss and met hold
at ss. The fast-corner session found 341 hold endpoints within the
margin, worst -0.145 ns, and left +0.150 ns.

Global routing
==============

============================= ============== ================
Figure                        Run 11         Run 12
============================= ============== ================
Overflow before repair        100            0
Wire length                   5,622,568 um   5,207,457 um
Setup after repair            -0.325 ns      -0.151 ns (TNS -0.4)
Setup at the stage's end      -0.325 ns      -0.482 ns (TNS -13.6)
Hold at ff, stage's end       -0.864 ns      +0.152 ns
Diodes against the routes     1,867          1,904 and 152 jumpers
Stage time                    64 min         30 min
============================= ============== ================

Run 11's figures came from sessions with both corners loaded. In run 12
the setup repair left -0.151 ns, and the diodes, jumpers and the
incremental routing after it took the stage to -0.482 ns: the worst path
runs from a seed queue's ``current_event`` through a crossbar ``mux4_4``
that drives 106 fF (1.94 ns) into the window compare's ``match_count``.
No repair runs after the diodes in this stage.

Trials beside the run
=====================

Two trials ran on copies of run 11's routed database, three threads each,
beside run 12's stages.

The antenna round (``ANTENNA_ROUNDS = 1``) inserted 1,378 more diodes and
took the nets over the ratio from 156 to 26 in 88 minutes. Its router
stopped twice at flop reset pins that had lost every access point
(DRT-1231) before a pass finished, and that pass ended with 4,343
markers, the same count at which the stopped pass had been left; 15
sampled markers showed no overlapping wires, so they look carried over,
but the routing was not checked. The retry in ``load.tcl`` takes off only
the last pin that the log names, and one stop named two. Of the 26 nets
left, 17 end at SRAM inputs with 11 or 22 diodes and 300 to 500 um of
met3 and met4, one at a flop with 22, and 8 fail on a layer below their
top layer, where a diode does not count (a clock leaf net among them).
The round is not taken: a buffer beside each such pin and a check of the
router's final count come first.

The ECO stage (``ECO_ROUNDS = 1``, commit 25eb6c3) extracted run 11's
routed database per corner and read exactly sign-off's figures before
repair: setup -1.011 ns (TNS -23.995 ns) at ss and hold -0.023 ns at ff.
The slow session repaired 351 slew and 13 capacitance pins and resized
170 cells for setup, which it estimated at -0.377 ns before routing; the
fast session put in 17 hold buffers. 424 cells were new, resized or moved
and 1,406 nets went back to the router, every one with guides. Detailed
routing restarted three times at reset pins (DRT-1231), each restart
repeating about 23 minutes of pin access, and then stood at 14,137
violations after two iterations, 2 h 18 min into the stage, where it was
stopped. The stage has therefore not finished, and run 12 is finished
without it.

A trial of the stage on run 12's tree database put the diodes in against
the first global routes, ahead of repair, so that repair saw their load.
Repair then left -0.182 ns and the stage ended at -0.460 ns (TNS
-12.6 ns), against -0.482 ns (TNS -13.6 ns) in the run. Most of the loss
comes with the incremental routing of the repaired nets after repair, not
with the diodes, so the order was left as it is; a second repair after
the incremental routing is the next change to try.

Detailed routing and the final database
=======================================

Detailed routing ended with 0 violations after 10 iterations in 1 h 44 min
on eight threads (1 h 34 min of routing after pin access), beside the two
trials above. The stage took no antenna round: 153 nets (161 pins) break
the antenna rule with the diodes put in against the global routes alone.
The routing check found no open net among 65,210, and the ECO stage
passed the database on. The final design area is 2,580,959 um2 (50.1% of
the core).

The routed stage's own timing report (``5_route_timing.rpt``) still loads
both corners in one session, with the kit's nominal extraction rules, and
its figures (setup +1.402 ns at ss, hold -2.594 ns at ff) are not
sign-off's. The ECO stage's views time each corner alone with the rules
that sign-off uses. Run on run 12's routed database (``ECO_ROUNDS = 1``
for the views only, no repair), they read:

======================= ============ ============
Figure                  Slow corner  Fast corner
======================= ============ ============
Setup WNS               -0.773 ns    +3.978 ns
Setup TNS               -31.103 ns   0
Hold WNS                +0.359 ns    +0.073 ns
Slew pins over          193          0
Capacitance pins over   4            4
======================= ============ ============

Sign-off
========

Two sign-off runs ran side by side on the final database and GDS: every
check but drc with ``--record``, and drc alone. Passed: lock, design, size,
bench, structure, coverage, crossings, equiv, grid, macros, placement,
gatesim, mutants, parasitics, corners, power, exceptions, constrained,
sdc, ir, routing, rtl, lvs and goals. Power was 144.3 mW and the static
drop 0.42% (7.63 mV). The slack and clocks checks failed on two pending
rows whose items now pass (hold, and port skew in shift mode) besides
their open items, and the list is rewritten for run 12. A second run of
the slack, clocks, electrical and antenna checks on the same database with
the rewritten list gave each of them OPEN, with nothing else failing.

The drc check on run 12's GDS ran alone with its own output folder and
passed after 53 minutes: the kit's deck found no marker, no shape of the
database was missing from the GDS, and no cell differed. The SRAM macros
were checked as black boxes, and density was not checked.

The flow's last figures with extracted parasitics are the ECO stage's
views above, made with the stage's own extraction on the routed database
before fill. Against sign-off on the final database:

======================== =============== =============== ============
Figure                   ECO stage view  Sign-off        Difference
======================== =============== =============== ============
Setup WNS, func, ss      -0.773 ns       -0.773 ns       under 1 ps
Setup TNS, func, ss      -31.103 ns      -31.1 ns        under 0.1 ns
Slew pins over, ss       193             193             0
Capacitance pins over    4               4               0
Hold WNS, func, ss       +0.359 ns       +0.359 ns       under 1 ps
Hold WNS, func, ff       +0.073 ns       +0.073 ns       under 1 ps
======================== =============== =============== ============

The tolerance for this comparison is 10 ps on WNS and 1% on TNS, which the
figures meet. Fill and the finish stage change no signal wire, and both
use the kit's maximum rules at ss and its minimum rules at ff.

================================ ======================= =======================
Item                             Run 11                  Run 12
================================ ======================= =======================
Setup, func, ss                  -1.011 ns (111 ep.)     -0.773 ns (140 ep.)
Hold, func, worst corner         -0.023 ns at ff         +0.073 ns at ff
Output hold, shift               -1.061 ns at ss         -0.082 ns at tt (up_data[27]), ss met
Slew pins over, ss               430 (3.01 ns)           193 (1.04 ns), tt and ff met
Capacitance pins over, ss        14                      4 (SRAM read outputs)
Clock pin slew at tt             394.7 ps, 403 pins      350.4 ps, 61 pins
Port skew, shift, ss             2.34 ns                 met
Antenna nets                     156 (no round)          153 (no round)
Wire length                      4.32 m                  3.96 m
================================ ======================= =======================

The worst setup paths run from the window compare's match flags over the
crossbar to the seed queues, through chains of wire buffers across the
match core. The output hold misses in shift mode are the uplink registers
on clk_quarter: in shift mode that tree takes scan_clk at its mux's test
input beside the divider, while the match counted the divider's clock to
output, so the registers run early against the mean of the port registers
(design review, section 3, finding 9). The ring registers now meet, 14
delay cells ahead of the ring branch. The 4 capacitance pins are SRAM read
outputs that drive long wires against the macros' own 27.56 fF limit.

The project's checks on the final database and netlist with the sign-off
parasitics: four-state, scan flush (8 chains, 9,766 flops, longest 1,221,
18 lockup latches), scan-select and utilization passed, and each ``-bad``
case failed as it must. The clock checks passed every item at tt and ff,
where run 11 had missed clk_core's insertion and skew at tt. At ss:

============================ ============== ============== =======
Item                         Run 11         Run 12         Limit
============================ ============== ============== =======
clk_core insertion           6.62 ns        6.00 ns        3.5
clk_half, clk_quarter        5.45, 6.11 ns  5.33, 5.95 ns  4.0
clk_core skew                1.36 ns        0.846 ns       0.6
clk_core to clk_half skew    -0.674 ns      -0.548 ns      0.6
clk_half to clk_core skew    +0.606 ns      +0.757 ns      0.6
clk_core to clk_quarter skew met            +0.331 ns      0.6
clk_half_out                 0.521 ns       0.084 ns       0.5
clk_quarter_out              0.323 ns       0.233 ns       0.5
============================ ============== ============== =======

The crossing report, which takes every path's own ends, read +0.823 ns on
clk_core to clk_quarter and +0.757 ns on clk_half to clk_core at ss, with
every slack positive (worst hold +0.597 ns), and passed at ff. With the
sign-off parasitics clk_half's tree came out 0.4 ns earlier against
clk_core's middle than in the tree stage's estimate (5.18 to 5.33 ns
against clk_core's 5.16 to 6.00 ns).

Not done in this run
====================

* No antenna round or ECO round ran on the routed database
  (``ANTENNA_ROUNDS = 0``, ``ECO_ROUNDS = 0``); both were tried on run 11's
  database and did not finish clean (above).
* The routed stage's own timing report still loads both corners in one
  session; only the ECO stage's views time each corner alone.
* The parasitics reader warned on over 1,000 nodes of nets that share
  their name with a cell (``scan_enable_tile_*``, ``half_divider_loads``)
  in the ECO stage's SPEF, so those nets are probably timed without their
  wires there. Whether sign-off's own extraction meets the same names was
  not checked.
* ``make signoff`` did not run as a single target. ``make handoff`` ran as
  one on the final database with the sign-off parasitics (working
  checkout): every view was read back, the timing models of the three
  corners agreed with the routed block within 0.003 ns (tolerance
  0.050 ns), and ``make handoff-bad`` failed as it must. The crossing
  report that goes with it reads +0.823 ns at ss, as above.

Next
====

* In shift mode, delay ahead of the divided muxes' test inputs equal to
  the dividers' clock to output, as for the ring branch. The tree stage
  now does this (commit after this record). A trial of the stage on run
  12's placement put 5 delay cells ahead of each test input against gaps
  of 0.767 ns (clk_half) and 0.818 ns (clk_quarter) at ss, which left the
  test inputs 0.12 and 0.07 ns after the divided inputs and the functional
  trees as they were (clk_core 5.686 to 6.393 ns). It has not run through
  routing and sign-off.
* clk_core skew at ss (0.846 ns): the spread is broad over the register
  tree rather than a few sinks; the skew balance trial above shows that
  the clock gates' enable paths limit delay below the gates.
* A second setup repair after the incremental routing of the global
  routing stage, and a buffer beside SRAM read outputs that drive long
  wires.
* The ECO stage's detailed routing: the retry after DRT-1231 should take
  off every pin's net that a stop names, in a fresh session.
