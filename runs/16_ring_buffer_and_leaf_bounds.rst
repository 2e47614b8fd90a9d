.. ============================================================================
.. 16_ring_buffer_and_leaf_bounds.rst
.. Ring clock input buffer, leaf step bounds, repair after diodes
.. ============================================================================

=====================================================================
Run 16: ring clock input buffer and bounded leaf step
=====================================================================

Run 16 rebuilt the block from synthesis on a machine that held no stage
result, with run 15c's flow (16a), and took two variants from the same
placement, each in a build folder of its own with eight threads a stage:

======= ================================================================
Variant Flow
======= ================================================================
16a     the flow of commit 07d757d (run 15c's)
16b     16a with far clock pins moved to a nearer leaf of their own tree,
        changes judged against the latest register of their clock, and a
        last slew and capacitance repair after the diodes at global
        routing
16d     16b with an input buffer at the clk_ring pin, and leaf changes
        also judged on the registers under the leaf buffer's parent net;
        the flow of the commit that adds this record
======= ================================================================

A variant 16c (16b with the ring buffer alone) was stopped at global
routing once 16a's clock checks had shown the cause below, and 16d took
its place.

Rebuild of run 15c (16a)
========================

16a repeated run 15c to the ps: setup -0.567 ns on 55 endpoints (TNS
-10.64 ns), hold +0.069 ns, 51 slew pins at ss, 39 clock pins over
150 ps at tt (202.9 ps), 61 antenna nets. Its hand-off, the clock checks
and the crossing report were the first to run on run 15's flow, and they
found that the flow had lost run 13's clock figures:

============================== ============= =============
Slow corner, sign-off SPEF     run 13        16a
============================== ============= =============
clk_core insertion, latest     6.02 ns       6.343 ns
clk_core skew                  0.867 ns      1.224 ns
clk_ring skew                  met           0.840 ns
clk_half to clk_core crossing  +0.770 ns     +1.091 ns
clk_core to clk_quarter        +0.822 ns     +0.992 ns
clk_core at tt                 3.41 ns, met  3.584 ns, 0.693 ns skew
============================== ============= =============

The latest clk_core registers (``u_module_map/entry_2``, the control
registers' write data, the hit interleavers' write data) sat behind
leaf-level nets that the leaf step had loaded with added leaf buffers:
``clkbuf_6_63__f_clk_core_regs`` drove 0.28 pF and took 0.77 ns at ss.
The step had judged each change on the moved pins alone.

Causes found on 16a's sign-off reports
======================================

* Slew: 42 of the 51 pins over at ss lay on the ring clock's input net
  (the clk_ring port, the ring mux's A0 and the diodes on the net) at
  0.805 to 0.807 ns, and 9 on long data nets at 0.752 to 0.785 ns. The
  pin drives a 650 um wire from the north edge to the mux with no driver
  inside the block, and the repair skips clock nets, so each antenna
  iteration added diodes to it (38 on the final database).
* The global routing overflow lies in three tiles at the top edge of the
  lane 1 hit buffer SRAM, on its read data nets.

Changes
=======

* ``flow/scripts/clock_leaves.tcl``: a far group of register pins first
  goes to another leaf of the same tree (the same first driver above the
  tree builder's buffers) within 100 um of the group. A change is taken
  back if its pins, or the registers under the other loads of its leaf
  buffer's parent net, come out more than 0.10 ns later and later than
  the latest register of their clock before the step. Clock gate pins are
  held to 0.10 ns alone, and a leaf left without pins is removed with
  the buffers above it that drive nothing else.
* ``flow/scripts/clock_tree.tcl``: a clkbuf_16 beside the clk_ring pin
  drives the ring mux's functional input (16d).
* ``flow/scripts/global_route.tcl``: a last slew and capacitance repair,
  incremental route and diode pass after the second antenna repair.

Results
=======

Sign-off command, groups slack, clocks, electrical and antenna, both
modes, and the project's clock checks, each on its own database and
sign-off SPEF; 16d's figures are those of the release run below. Overflow
is that of the first global route, before repair.

=================================== ============== ============== ==============
Figure                              16a            16b            16d
=================================== ============== ============== ==============
Tree stage setup, ss                -0.268 ns      -0.256 ns      -0.256 ns
Global routing overflow             42             63             30
Wire length, global routing         5,216,820 um   5,207,961 um   5,212,411 um
Global routing stage end, ss        -0.125 ns      -0.061 ns      -0.068 ns
Detailed routing violations         0              0              0
Setup, ss                           -0.567 ns,     -0.368 ns,     -0.492 ns,
                                    55 ep.,        28 ep.,        60 ep.,
                                    TNS -10.64 ns  TNS -2.48 ns   TNS -8.31 ns
Hold, worst corner                  +0.069 ns      +0.102 ns      +0.083 ns
Slew pins over, ss                  51 (0.807 ns)  108 (1.126 ns) 4 (0.763 ns)
Clock pin slew at tt                39 pins,       51 pins,       52 pins,
                                    202.9 ps       283.6 ps       271.4 ps
Antenna nets                        61             57             52
clk_core latest / skew, ss          6.343 ns,      6.016 ns,      5.987 ns,
                                    1.224 ns       0.912 ns       0.900 ns
Crossings, ss, worst                +1.091 ns      +0.799 ns      +0.739 ns
Clock checks at tt and ff           tt failed      passed         passed
=================================== ============== ============== ==============

16b's leaf step took clk_core's latest registers back from 6.343 to
6.016 ns and its skew from 1.224 to 0.912 ns, and cleared the event
packer's gated leaves, but the repair after the diodes could not touch
the ring clock's input net, a clock net, whose slew rose to 1.126 ns at
its 38 diodes, 108 pins in all. With the input buffer (16d) the pin's own
net carries no diode, the 30 diodes on the buffer's 650 um output net sit
behind a clkbuf_16, the global routing stage ends with no slew pin over,
and sign-off reads 4 slew pins at ss on long data nets. The ring clock's
skew at ss went from 0.840 ns (16a) to 0.543 ns.

Setup moved between -0.368 ns (16b) and -0.567 ns (16a) on the same
placement, with the worst paths from the window compare's current_event
to the seed queues (16a, 16d) or the match counters (16b); run 15 had found a spread of about 0.1 ns
between runs of one flow, so the step from 16b to 16d is not read as a
cause. The flow takes 16d.

Clock pin slew got worse: 52 pins over at tt against 39. 50 of them are
the uplink registers on ``clkbuf_3_1__f_net324``, a clk_quarter leaf
that took the pins of four other leaves of its tree (whose buffers the
step then removed), and one is a ring register moved onto a level-one
buffer of the ring tree. The step judges a change by latency and not by
load, so a bound on the pins a leaf may take (the tree builder's cluster
size of 20) is the next change; it was not run.

Release 1.1 sign-off
====================

`make signoff SIGNOFF_ARGS=--record RELEASE_RUN='run 16d'` ran from a
clean checkout of commit 4bf0032 (tag ``v1.1``) with ``build/`` linked to
run 16d's stage results, so that no stage ran again: it
built ``make handoff`` first and took 33 min in all. The sign-off
command's verdict was SIGNOFF OPEN: 25 checks passed (DRC with 236
KLayout rules and no marker, LVS, rebuilt, rtl, gatesim, IR drop at
0.42%, power 144.8 mW), and antenna, slack, clocks and electrical stayed
open on their pending rows. The project's clock checks and crossing
report failed at ss on the items in ``signoff/pending``, and every other
project check and failing case behaved as it must, so the target ended
with an error.

The sign-off command's lock check had no lock folder beside the clean
checkout and gave N/A; ``signoff lock`` from the working checkout passed
("0 of 1 locked files are missing or changed").

The ECO stage's views (``ECO_ROUNDS = 0``) read setup -0.492 ns (TNS
-8.309 ns) at ss and hold +0.083 ns at ff, and sign-off -0.49154 ns
(TNS -8.309 ns) and +0.08288 ns: within 1 ps, inside the tolerance of
10 ps and 1%.

Not done in this run
====================

* The leaf step has no bound on the load it moves onto a leaf (above).
* The 52 antenna nets are left as the diodes against the global routes
  leave them; no round runs after detailed routing (``ANTENNA_ROUNDS =
  0``, run 12's record).
* 16b's flow is not committed; its scripts differ from 16d's by the ring
  buffer and the parent-net bound of the leaf step.
* The clk_ring input buffer changes the clock structure of the
  specification's section 8.1; it has no entry of its own in the design
  review.
