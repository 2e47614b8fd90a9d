.. ============================================================================
.. 15_leaf_and_macro_buffers.rst
.. Leaf buffers beside far clock pins, buffers beside long SRAM pins
.. ============================================================================

=====================================================================
Run 15: leaf buffers and SRAM pin buffers
=====================================================================

Run 15 rebuilt the block from synthesis on a machine that held no earlier
stage result, and took three databases from one placement, all with the
flow's stamps, each in a build folder of its own and with eight threads
a stage:

======= ================================================================
Variant Flow
======= ================================================================
15a     the release flow as committed (commit 8cd22c3, the flow of run 13)
15b     15a with the tree stage's leaf step and the read output buffers
        (``clock_leaves.tcl``, ``buffer_macro_outputs``) and repair
        margins of 20% at global routing (``GRT_SLEW_MARGIN``,
        ``GRT_CAP_MARGIN``)
15c     15b with buffers beside the SRAM inputs (``buffer_macro_inputs``);
        the flow of the commit that adds this record
======= ================================================================

Rebuild of the release flow (15a)
=================================

Synthesis, floorplan and placement gave run 12's placement (setup
-0.011 ns at ss), and the tree stage gave run 13's trees and repair to the
ps (clk_core 5.686 to 6.393 ns at ss, setup -0.254 ns, TNS -3.494 ns).
Global routing then differed: the same 58 overflow, 5,199,998 um of wire
against run 13's 5,199,984 um, the second repair at +0.048 ns against
+0.022 ns, and the stage's end at -0.105 ns against -0.206 ns. Detailed
routing ended with 0 violations, and the routed database read setup
-0.510 ns at ss where run 13's read -0.395 ns. So the flow does not repeat
run 13 exactly from global routing on, at the same commit and thread
count, and figures of single runs carry a spread of about 0.1 ns of setup.
Run 15a, not run 13, is the baseline for 15b and 15c below. Its stages
took 1 h 12 min from the tree stage to the GDS (run 13: 2 h 45 min on the
earlier machine).

Causes found on 15a's tree stage
================================

A probe of ``4_2_cts_exported.odb`` (ss, placement parasitics) measured
each clock pin's distance from the buffer that drives it: the median was
27 um, and 191 of 9,793 pins lay further than 150 um. The macro tree's
leaves drove two to four SRAM clock pins each, up to 1,007 um away (0.81 ns
of slew at the lane 0 and 1 hit buffers' clk0 and clk1), the event
packer's gated leaf buffers stood about 550 um from all of their registers,
and single registers such as ``g_lane[0].u_hit_interleaver/write_data[15]``
hung on leaves 500 to 600 um away. Of 15a's 91 antenna nets, 34 ended on
SRAM inputs (26 on nothing else) and 5 began at SRAM read outputs.

The leaf step (``flow/scripts/clock_leaves.tcl``)
==================================================

Clock pins of each leaf net are grouped within ``CLOCK_LEAF_REACH``
(100 um) of a group's centre. A leaf with one group whose buffer stands
further away moves its buffer to the group; otherwise each far group gets
a leaf buffer of its own at its centre, of the leaf buffer's cell and fed
from the leaf buffer's input net. A first trial fed the new buffers from
the leaf net itself, which made their pins 0.35 to 0.57 ns later; fed
from the level above, the SRAM clock pins came 0.13 to 0.36 ns later and
registers up to 0.57 ns later where the parent net grew long. A change
whose register pins come out more than ``CLOCK_LEAF_LATE`` (0.10 ns) later
is taken back. On the stage: 8 leaf buffers moved, 71 added, 39 of them
taken back (the event packer's gated leaves and most clk_half leaves).

SRAM pin buffers (``flow/scripts/macro_outputs.tcl``)
====================================================

A ``buf_4`` 17 um outside the macro's halo drives each SRAM read output's
net whose loads lie further than 100 um (40 outputs), and, in 15c, takes
each SRAM input whose driver stands further than 100 um (242 inputs), so
that the macro's own pin sees a short wire.

Results
=======

Sign-off command, groups slack, clocks, electrical and antenna
(``signoff run --only``), both modes, each database in its own output
folder. Overflow and the stage figures are the flow's own reports.

=================================== ============== ============== ==============
Figure                              15a            15b            15c
=================================== ============== ============== ==============
Tree stage setup, ss                -0.254 ns      -0.268 ns      -0.268 ns
Global routing overflow             58             0              42
Wire length, global routing         5,199,998 um   5,214,178 um   5,216,820 um
Global routing stage end, ss        -0.105 ns      -0.171 ns      -0.125 ns
Detailed routing violations         0              0              0
Setup, ss (sign-off)                -0.510 ns,     -0.465 ns,     -0.567 ns,
                                    35 ep.,        40 ep.,        55 ep.,
                                    TNS -6.74 ns   TNS -5.04 ns   TNS -10.64 ns
Hold, worst corner (sign-off)       +0.043 ns      +0.088 ns      +0.069 ns
Slew pins over, ss                  198 (1.45 ns)  44 (0.890 ns)  51 (0.807 ns)
Capacitance pins over               1 at every     none           none
                                    corner
                                    (51.3 fF)
Clock pin slew at tt                52 pins,       37 pins,       39 pins,
                                    371.6 ps       263.0 ps       202.9 ps
Antenna nets                        91             95             61
Design area                         2,590,974 um2  2,596,996 um2  2,594,587 um2
Tree stage to GDS                   1 h 12 min     1 h 15 min     1 h 20 min
=================================== ============== ============== ==============

Against 15a, both variants clear the capacitance misses, cut the slew
pins at ss by three quarters (the SRAM clock and address pins are no
longer among them; the worst are now antenna diodes on long nets), and
cut the clock pin slew at tt. The SRAM input buffers of 15c take the
antenna nets from 95 to 61; their setup figure is 0.10 ns worse than 15b's
and 0.06 ns worse than 15a's, within the spread that 15a shows against
run 13 on the same flow. The flow takes 15c's steps.

Not done in this run
====================

* No whole sign-off run, no hand-off and no project clock checks ran on
  15b or 15c: drc, lvs, rebuilt, record and the other groups last ran on
  run 13's database (release 1.0), and the committed views under
  ``views/`` are still release 1.0's, so the ``rebuilt`` check would hold
  15c's views against them.
* The clock insertion, skew and crossing figures in ``signoff/pending``
  are run 13's.
* 15c's 42 overflow at global routing (15b: none) was not located.
* The event packer's gated leaves keep their far buffers; a leaf
  structure for them that does not make them later is not written.
