.. ============================================================================
.. 17_leaf_bounds.rst
.. Leaf step bounded by transition, antenna round trials, router count
.. ============================================================================

=====================================================================
Run 17: leaf step bounded by transition
=====================================================================

Run 17 took run 16d's placement (the stage results of the release 1.1
run, ``build/`` of its own) and ran the flow again from the clock tree
stage with a new leaf step, eight threads a stage. Beside it, two trials
of an antenna round after detailed routing ran on copies of run 16d's
routed database.

Cause
=====

Run 16d's sign-off read 52 clock pins over 150 ps at tt (271.4 ps). A
probe of its tree stage database (the stage's own placement parasitics,
tt Liberty) read 73 pins over 150 ps, worst 257 ps, behind three leaf
buffers:

================================ ====== ======== ============ ===================================
Leaf buffer (run 16d)            Loads  HPWL     Pin slew, tt Cause
================================ ====== ======== ============ ===================================
``clkbuf_3_1__f_net324``         50     230 um   220 ps       the leaf step moved the pins of
                                                              four other clk_quarter leaves here
``clkbuf_1_0__f_clk_ring_int``   13     623 um   257 ps       a level-one buffer of the ring tree,
                                                              which the step gave a ring register
``clkbuf_leaf_15_net323``        22     467 um   156 ps       a clk_half leaf; its parent net's
                                                              transition is 0.32 ns at tt
================================ ====== ======== ============ ===================================

The step chose the nearest leaf of the same tree and judged the change by
arrival alone, so nothing bounded the load that a leaf took on.

Changes
=======

``flow/scripts/clock_leaves.tcl`` and the specification's section 8.2,
step 6:

* A leaf takes pins of another only if it drives clock pins alone. The
  tree builder's dummy loads, whose outputs drive nothing, don't count
  against that; a level-one net that drives leaf buffers does.
* A move is taken back where a clock pin of the leaf that took it sees a
  transition over ``CLOCK_LEAF_SLEW`` (0.20 ns) at ss with placement
  parasitics: sign-off's 150 ps at tt reads about 0.22 ns at ss on these
  leaves (run 16d's tree stage: 0.385 ns at ss for 0.257 ns at tt).
* A group further than twice ``CLOCK_LEAF_REACH`` from its buffer may go
  to a leaf up to half that distance away.
* Changes are judged one at a time, from the group nearest its old
  buffer to the furthest, and the parasitics are estimated again after
  each change taken back. A change that makes register pins more than
  0.10 ns earlier and earlier than their clock's earliest register is
  taken back too (design review, section 4, finding 1).

The step was tried four times on the tree stage before the run went on
to routing; each trial is listed with the probe's figures:

==================================================== ============ ===============
Leaf step                                            Pins over    Worst, tt
                                                     150 ps, tt
==================================================== ============ ===============
run 16d                                              73           257 ps
at most 20 pins a leaf (the tree builder's cluster)  100          267 ps
transition bound, judged last first                  94           269 ps
dummy loads allowed, far groups to half distance     27           267 ps
judged nearest first (the run)                       20           153 ps
==================================================== ============ ===============

A bound of 20 pins left the clk_half decoders' far pins on their leaves,
since the tree builder's leaves hold 20 or 21 already. Judged all at once,
17 leaf buffers added on one clk_half parent net made it 0.27 ns later and
were all taken back; judged last first, the uplink group 427 um from its
leaf was taken back from a leaf that four nearer groups had loaded. The
20 pins left over 150 ps in the run all lie on ``clkbuf_leaf_17_net323``
(a clk_half leaf, 153 ps), whose parent net's transition is 0.34 ns at
tt.

The project's clock checks on the tree stage databases, ss, placement
parasitics:

============================== ============ ============
Figure                         run 16d      run 17
============================== ============ ============
clk_core latest / skew         6.183 /      6.183 /
                               0.804 ns     0.804 ns
clk_half skew                  0.180 ns     0.153 ns
clk_quarter skew               0.285 ns     0.249 ns
clk_ring skew                  0.536 ns     0.075 ns
clk_core to clk_quarter        +0.728 ns    +0.744 ns
clk_half_out, clk_quarter_out  0.105,       0.095,
                               0.232 ns     0.119 ns
Tree stage setup, ss           -0.256 ns    -0.256 ns
============================== ============ ============

Router violation count
======================

The detailed router ends a pass with violations left and no error, and
neither the detailed routing stage nor the antenna stage read its count.
``route_checks.tcl`` now counts the violations in the router's report
(``router_violations``) and both stages stop on any; ``make
route-drc-bad`` (in ``make ci``) holds the count to a report with three
violations, where it must fail. It failed as it must on its first run.

Antenna round trials
====================

Two trials ran one antenna round (``ANTENNA_ROUNDS = 1``) on copies of run
16d's routed database, eight threads each:

======================================== ============== ===================
Trial                                    Antenna nets   Router at the end
======================================== ============== ===================
wires under a rule taken off and routed  52 to 2        400 violations
whole again (the stage as committed)                    (324 shorts, 76
                                                        spacing), 64
                                                        iterations
wires under a rule kept                  not checked    1,002 violations
                                                        (527 shorts, 475
                                                        spacing)
======================================== ============== ===================

Repair put 161 diodes on the 52 nets. The shorts lie on the repaired
nets (``net4666``, ``net3908``, ``head_hit[86]``, ``u_seed_crossbar/net5263``)
and on a clk_core delay net beside them, and the router left them at the
same count for the last 60 iterations. The first trial's stage saved its
database with the 400 violations and passed its checks, which is how the
missing router count was found; with the count, the second trial's stage
stopped. The cause of the shorts was not found, so the flow keeps
``ANTENNA_ROUNDS = 0``.

Results
=======

Sign-off command on run 17's final database with its own parasitics
(release 1.2 run below), and the project's clock checks on the same
SPEF. Overflow is that of the first global route, before repair.

=================================== ================ ================
Figure                              16d              17
=================================== ================ ================
Tree stage setup, ss                -0.256 ns        -0.256 ns
Global routing overflow             30               34
Wire length, global routing         5,212,411 um     5,215,606 um
Global routing stage end, ss        -0.068 ns        -0.031 ns
Detailed routing violations         0                0
Setup, ss                           -0.492 ns,       -0.450 ns,
                                    60 ep.,          30 ep.,
                                    TNS -8.31 ns     TNS -3.08 ns
Hold, worst corner                  +0.083 ns        +0.057 ns
Slew pins over, ss                  4 (0.763 ns)     70 (0.915 ns)
Clock pin slew at tt                52 pins,         2 pins,
                                    271.4 ps         150.13 ps
Antenna nets                        52               52
clk_core latest / skew, ss          5.987 ns,        6.010 ns,
                                    0.900 ns         0.923 ns
clk_half, clk_quarter latest, ss    5.348, 5.904 ns  5.371, 5.866 ns
clk_half to clk_core, ss            +0.699 ns        +0.685 ns
clk_core to clk_quarter, ss         +0.739 ns        +0.828 ns
Clock checks at tt and ff           passed           passed
Design area                         2,594,152 um2    2,593,173 um2
=================================== ================ ================

The clock pin slew fell from 52 pins at 271.4 ps to 2 pins at 150.13 ps
at tt, the two stages of the run enable synchronizer
(``u_clock_reset/u_run_sync``), 0.13 ps over the limit. Setup gained
42 ps and its TNS fell from -8.31 to -3.08 ns, within the spread of
about 0.1 ns that runs of one placement show (run 16).

Slew at ss got worse: 69 of the 70 pins lie on one net,
``g_lane[1].u_hit_interleaver/net6579``, from a long-wire buffer
(``wire6586``, buf_16) to one write data register of the lane 1 hit
interleaver, which carries 61 diodes. The diodes went in at global
routing in six batches of 7 to 11 (instances ``ANTENNA_967`` to ``977``
and ``ANTENNA_2635`` to ``2773``), one an antenna iteration; the last
slew repair at global routing read the net within its margin on the
global routes, and the detailed route, through the tiles at the top edge
of the lane 1 hit buffer SRAM where global routing overflows, came out
longer. The net passes the antenna check with them. Run 16d had no such
net; the overflow region is the same.

The worst crossing at ss, clk_core to clk_quarter, is the scan connection
from lockup latch ``scan_lockup_17`` into the clk_quarter reset
synchronizer's scan input (shift-mode data only), as in run 16d. Its
capture register is the synchronizer's second stage, one of the two
registers that lay 825 um from their clk_quarter leaf; the leaf step gave
them a leaf buffer of their own, which made them clk_quarter's latest
registers at 5.866 ns, within the step's bound, against the lockup
latch's 5.039 ns.

Release 1.2 sign-off
====================

`make signoff SIGNOFF_ARGS=--record RELEASE_RUN='run 17'` ran twice from
a clean checkout with ``build/`` linked to run 17's stage results, so that
no stage ran again; each built ``make handoff`` first. The first, of
commit 67079ad, ended SIGNOFF FAIL: 24 checks passed (DRC with no
marker, LVS, gatesim, IR drop at 0.42%, power 144.8 mW among them), and
``rebuilt`` failed on all three timing models, whose two checks of
``rst_core_n`` came out of the hand-off in the other order than in the
committed views. The timer writes a pin's arcs in an order that changes
between sessions; the hand-off now sorts them by related pin, type and
content, the views were written again (the same arcs, reordered), and the
tag ``v1.2`` moved to that commit, 376ad59. The second run, of 376ad59,
took 29 min and is the release run: SIGNOFF OPEN, 25 checks passed (DRC with no marker, LVS,
rebuilt, rtl, gatesim, IR drop at 0.42%, power 144.8 mW), and antenna,
slack, clocks and electrical stayed open on their pending rows. The
project's clock checks and crossing report failed at ss on the items in
``signoff/pending``, and every other project check and failing case
behaved as it must, so the target ended with an error. The sign-off
command's lock check had no lock folder beside the clean checkout and
gave N/A; ``signoff lock`` from the working checkout passed.

The ECO stage's views (``ECO_ROUNDS = 0``) read setup -0.450 ns (TNS
-3.081 ns) at ss and hold +0.057 ns at ff, and sign-off -0.45044 ns and
+0.0569 ns: within 1 ps, inside the tolerance of 10 ps and 1%.

Not done in this run
====================

* The diode count of a net is not bounded at global routing, and the
  slew of such a net is not repaired after detailed routing.
* The two clock pins at 150.13 ps were not taken further.
* No antenna round runs after detailed routing; the cause of the trials'
  shorts was not found.
* The flow's comment in ``global_route.tcl`` on the last slew repair
  says it buffers the nets that the diodes slowed; a clock net such as
  the ring clock's input is skipped by that repair.
