.. ============================================================================
.. 13_second_repair.rst
.. Second setup repair at global routing, the release run
.. ============================================================================

=====================================================================
Run 13: Second setup repair at global routing, the release run
=====================================================================

Run 13 starts from run 12's placement (netlist of run 11, commit e6ee519,
``fp_wide`` floorplan) and reruns every stage from the clock tree on, with
three changes:

* Delay cells ahead of the divided clock muxes' test inputs, so that in
  shift mode scan_clk reaches the clk_half and clk_quarter trees as late as
  the dividers' clock to output (commit f09ac95, design review section 3,
  finding 9).
* A second setup repair in the global routing stage, on the routes of the
  first repair, with a margin of 0.30 ns, followed by incremental routing
  (commit 9ba10d0). In run 12 setup went from -0.151 ns after repair to
  -0.482 ns at the stage's end, and sign-off read -0.773 ns.
* Antenna diodes against the global routes in five iterations at a 30%
  margin, where run 12 took one at 20% (commit 9ba10d0).

The ECO stage now extracts and reports both corners' views even without a
round (``ECO_ROUNDS = 0``), so its figures are the flow's last with
sign-off's extraction rules. Eight threads, seed 1.

Clock tree stage
================

From ``4_1_cts_structure.rpt`` (ss, placement parasitics):

============================== =================== ===================
Point                          Run 12              Run 13
============================== =================== ===================
Tap buffer                     1.649 ns            1.649 ns
clk_core                       5.688 to 6.394 ns   5.686 to 6.393 ns
clk_half                       5.913 to 6.110 ns   5.912 to 6.108 ns
clk_quarter                    5.943 to 6.250 ns   5.942 to 6.249 ns
clk_half mux, shift mode       test input 0.77 ns  test input 0.12 ns
                               before the divided  after the divided
                               input               input
clk_quarter mux, shift mode    0.82 ns before      0.07 ns after
============================== =================== ===================

The functional trees are those of run 12 within 2 ps, and the stage's
repair read the same setup, -0.254 ns (TNS -3.49 ns) at ss.

``scripts/clock_checks.tcl`` on the stage's database (placement
parasitics), with each path end taken at its own clock edge (commit
24f591b, below):

========= =============== ============= ============================ ============ ===============
Corner    clk_core (ns)   clk_core skew clk_core to clk_quarter skew clk_half_out clk_quarter_out
========= =============== ============= ============================ ============ ===============
ss        5.397 to 6.070  0.673         -0.171 to +0.788             0.108        0.155
tt        3.171 to 3.569  0.399         -0.226 to +0.374             0.082        0.111
ff        2.192 to 2.475  0.283         -0.196 to +0.206             0.069        0.089
========= =============== ============= ============================ ============ ===============

Crossing skew
=============

Run 12's clock checks read +0.331 ns on clk_core to clk_quarter at ss,
where the crossing report read +0.823 ns on the same pair of pins. The
launch end of that pair is ``scan_lockup_17``, a negative-level lockup
latch (``dlxtn``) on the gated clock of ``g_seed[3].u_queue``, whose scan
output feeds the scan input (SCD) of the second stage of the clk_quarter
reset synchronizer. The latch launches on the falling clk_core edge. The
clock checks took every launch latency at the rising edge, and the
clk_core tree's buffers are slower rising than falling at ss (for
example 0.840 against 0.690 ns in ``clkbuf_1_1_0_clk_core``), so the
rising-edge latency was 0.491 ns later than the falling-edge one that the
timer's path uses:

====================== ======= ======= ========
Edge at GATE_N         Early   Late    Midpoint
====================== ======= ======= ========
Rising                 5.334   5.896   5.615
Falling                4.868   5.380   5.124
====================== ======= ======= ========

The clock checks now take each end's edge from the path's own tag, and on
run 12's final database they agree with the crossing report on every pair
at ss and ff. ``make clock-checks-fall-bad`` moves the falling clk_core
edge 1 ns ahead of the rising one and must fail. This path carries data
only in shift mode, where scan_en is 1, but the Liberty checks at SCD have
no condition, so both scripts count it.

Global routing
==============

============================= ================ ================
Figure                        Run 12           Run 13
============================= ================ ================
Overflow before repair        0                58 (4 tiles)
Wire length                   5,207,457 um     5,199,984 um
Setup after the first repair  -0.151 ns        -0.193 ns
Setup after incremental       -0.482 ns        -0.349 ns
routing and diodes            (TNS -13.6)      (TNS -7.6)
Setup after the second repair                  +0.022 ns
Setup at the stage's end      -0.482 ns        -0.206 ns (TNS -3.3)
Hold at ff, stage's end       +0.152 ns        +0.152 ns
Antenna nets left             60               0
Diodes                        1,904            4,458
Stage time                    30 min           48 min
============================= ================ ================

The overflow lies in four tiles along the top edge of the lane 0 and lane
1 hit buffer SRAMs (y = 627.9 to 634.8 um), on read data nets that leave
the macros' pins through tiles whose vertical capacity is 0 or 1. Run 12
had the same floorplan and none there; the repaired cells moved the nets
by a track. The four tiles stayed at the stage's end, and detailed
routing started with them.

The second repair reached +0.022 ns against its 0.30 ns margin on the
routes of the first (51 endpoints within the margin), and the incremental
routing and 349 more diodes after it took the stage to -0.206 ns. The
slew misses at the stage's end (46) come from the diodes' load.

Detailed routing and the final database
=======================================

Detailed routing ended with 0 violations after 14 iterations in 1 h 37 min
on eight threads (run 12: 10 iterations, 1 h 44 min), over the four
overflowed tiles. The stage took no antenna round: 91 nets break the
antenna rule with the diodes put in against the global routes alone (run
12: 153). The routing check found no open net among 65,473. The final
design area is 2,591,164 um2 (50.26% of the core). From the tree stage to
the GDS the stages took 2 h 45 min.

The ECO stage's views, each corner alone in its own session with
sign-off's extraction rules, read on the routed database:

======================= ============ ============ ============ ============
Figure                  Run 12, slow Run 13, slow Run 12, fast Run 13, fast
======================= ============ ============ ============ ============
Setup WNS               -0.773 ns    -0.395 ns    +3.978 ns    +3.722 ns
Setup TNS               -31.103 ns   -10.571 ns   0            0
Hold WNS                +0.359 ns    +0.428 ns    +0.073 ns    +0.097 ns
Slew pins over          193          153          0            0
Capacitance pins over   4            2            4            0
======================= ============ ============ ============ ============

The routed stage's own report (``5_route_timing.rpt``) still loads both
corners in one session with the nominal rules, and its figures (setup
+1.143 ns at ss, hold -2.595 ns at ff) are not sign-off's.

Release run
===========

The hand-off was first built in the working checkout (``make
release-views``), whose abstract and timing models were committed under
``views/`` with ``[[rebuilt]]`` entries (commit 93491d4), together with the
pending list. That list took its rows from a sign-off run of every check
but drc and rebuilt on the same database, and a drc run alone, beside it.
A clean clone of commit 93491d4 then ran ``make signoff
SIGNOFF_ARGS=--record`` with ``build/`` linked to the stage results of
this run. No stage stamp changed, so no stage ran again, and the target
built the hand-off (``make handoff``), then ran the sign-off command
beside the project's checks. It took 1 h 2 min, of which the drc check
took 53 minutes.

The command's verdict was SIGNOFF OPEN: 26 checks passed (lock, rebuilt,
design, size, bench, structure, coverage, crossings, equiv, grid,
placement, macros, gatesim, mutants, parasitics, corners, power,
exceptions, constrained, sdc, routing, ir, rtl, lvs, drc and goals), and
antenna, slack, clocks and electrical were open on their pending rows
alone. The drc check found no marker in the kit's deck (the SRAMs checked
as black boxes, density not checked), and the rebuilt check found the
committed LEF and Liberty equal to the built ones. ``make signoff`` ended
with an error because the project's clock checks and crossing report
failed at ss on the misses below.

The project's checks in that run: four-state on the RTL and the final
netlist, scan flush (8 chains of 1,220 or 1,221 flops, 9,766 flops, 18
lockup latches), scan-select and utilization passed, and each ``-bad``
case failed as it must. The three timing models agreed with the routed
block within 0.003 ns (tolerance 0.050 ns). The clock checks passed every
item at tt and ff. At ss:

============================ ============== ============== =======
Item                         Run 12         Run 13         Limit
============================ ============== ============== =======
clk_core insertion           6.00 ns        6.02 ns        3.5
clk_half, clk_quarter        5.33, 5.95 ns  5.33, 5.90 ns  4.0
clk_core skew                0.846 ns       0.867 ns       0.6
clk_core to clk_half skew    -0.548 ns      -0.568 ns      0.6
clk_half to clk_core skew    +0.757 ns      +0.770 ns      0.6
clk_core to clk_quarter skew +0.823 ns      +0.822 ns      0.6
clk_half_out                 0.084 ns       0.083 ns       0.5
clk_quarter_out              0.233 ns       0.223 ns       0.5
============================ ============== ============== =======

Run 12's clk_core to clk_quarter figure is the crossing report's; its
clock checks had read +0.331 ns (above). Of the 29 paths over 0.6 ns at
ss, 28 run from clk_half into the hit interleavers' write data registers,
which sit on some of clk_core's latest leaves (about 6.0 ns), and one is
the lockup latch's scan connection. The 43 clock pins over 150 ps at tt
are led by the same write data registers (376.4 ps at
``g_lane[0].u_hit_interleaver/write_data[15]``).

================================ ======================= =======================
Item                             Run 12                  Run 13
================================ ======================= =======================
Setup, func, ss                  -0.773 ns (140 ep.)     -0.395 ns (67 ep.)
Setup TNS, func, ss              -31.1 ns                -10.6 ns
Hold, func, worst corner         +0.073 ns at ff         +0.097 ns at ff
Output hold, shift               -0.082 ns at tt         met at every corner
Slew pins over, ss               193 (1.04 ns)           153 (0.90 ns), tt and ff met
Capacitance pins over            4 at every corner       2 at ss, 1 at tt
Clock pin slew at tt             350.4 ps, 61 pins       376.4 ps, 43 pins
Antenna nets                     153 (no round)          91 (no round)
Power, tt                        144.3 mW                144.5 mW
Static IR drop                   0.42%                   0.42% (7.63 mV)
Wire length                      3.96 m                  3.97 m
================================ ======================= =======================

The worst setup path runs from ``u_window_compare/g_lane[0].has_even`` to
``match_count[5]`` inside the window compare. The slow views of the ECO
stage and sign-off agree within 1 ps on setup WNS (-0.395 ns) and hold
(+0.097 ns at ff), and on TNS within 0.01 ns, inside the stated tolerance
of 10 ps and 1%. The worst slew pins are the clock pins of the lane 0 and
lane 1 hit buffer SRAMs (0.897 and 0.878 ns at ss against 0.75), and the
two capacitance pins are read outputs of the same SRAMs (31.13 and
29.24 fF against their own 27.56 fF).

Not done in this run
====================

* No antenna round or ECO round ran on the routed database
  (``ANTENNA_ROUNDS = 0``, ``ECO_ROUNDS = 0``), for the reasons in run
  12's record; 91 antenna nets and the setup miss stay open.
* The global routing overflow (four tiles at two SRAMs' top edge) was not
  removed before detailed routing, which ended with no violation.
* The routed stage's own timing report still loads both corners in one
  session; the ECO stage's views give the flow's figures.
* The release commit adds this record, ``runs/signoff.csv`` and the
  documents to commit 93491d4, so ``make signoff`` ran on 93491d4 and not
  on the tagged commit itself.

Next
====

* The hit interleavers' write data registers: their clk_core leaves are
  late and slow (0.77 ns crossing skew from clk_half, 376 ps of clock slew
  at tt). Smaller leaf clusters there, or a leaf buffer of their own.
* The SRAM clock pins' slew at ss and the read outputs' load: a buffer
  beside each read output that drives a long wire.
* The ECO stage's detailed routing: the retry after DRT-1231 should take
  off every pin's net that a stop names, in a fresh session.
