.. ============================================================================
.. 23_selection_mends.rst
.. Selection mends laid out from synthesis
.. ============================================================================

============================================
Run 23: selection mends from synthesis
============================================

Run 23 lays out the RTL of commits 97c08e1 to 762f189 from synthesis with
run 22's flow, unchanged apart from the scan chain settings that the
floorplan check now reads (``SCAN_CHAIN_COUNT``, ``SCAN_IN_PORT`` and
``SCAN_OUT_PORT``, with the values the scripts held before). The RTL
changes, each with the bench phase or netlist check that fails without
it, are:

* stale events that move no stream, flushes of the crossings held by a
  disabled stream, by a stream whose silence ends with no event open and
  behind a header that is not newer than the newest, and loss ranges that
  never take or keep a tag 128 or more behind (``seeds``, ``streams`` and
  ``overrun`` runs of the bench);
* next-event offers that a queue's cap refuses left out of the crossbar's
  counts and the queues' ranks (``queues``);
* ``max_latency`` saturating for hits of any age (``registers``);
* no asynchronous clear on the registers behind port 0 of the module map
  copies (``make map-reset-check``).

No ECO script or metal patch belongs to the previous layout, so nothing of
run 22 is carried over. Every stage ran on eight threads.

Synthesis and placement
=======================

The first synthesis of the mended RTL gave 53,509 cells without buffers
and ties and left three paths at the first placement short of the period
at ss with ideal clocks:

=================================================== ============
Endpoint                                            Slack
=================================================== ============
``g_lane[0].u_hit_buffer/g_stream[1].loss_oldest``  -0.172 ns
``g_lane[2].u_hit_buffer/g_stream[0].same``         -0.158 ns
``g_seed[10].u_queue/entry_later``                  -0.151 ns
=================================================== ============

The loss range's new test of a lost tag against the newest crossing sat in
front of the range update, the head compare subtracted behind the late
pop, and the queue's new ranks were counted with adders. Commit 788142c
moved the test into the cycle of the loss, compared each candidate head on
its own with the pop selecting the registered result, and formed the
queue's counts one-hot. The bench gives the same figures cycle for cycle.

=============================================== =========== ===========
Figure                                          Run 22      Run 23
=============================================== =========== ===========
Cells without buffers and ties                  49,252      54,975
Their area                                      552,800 um2 594,575 um2
Utilization at the first placement              46.73%      47.60%
Setup after detailed placement, ideal clocks    +0.080 ns   +0.046 ns
Hold after detailed placement, ff               +0.058 ns   +0.056 ns
=============================================== =========== ===========

Tree stage and global routing
=============================

The leaf match placed 926 delay cells in four steps, with clk_core's
latest pin at 3.529 ns and the widest gap below it 0.219 ns at the end.
The stage ended at -0.025 ns of setup at ss and +0.150 ns of hold at ff.

The first global route had no overflow (run 22: 17). After the stage's
two setup repairs, setup at ss read -0.339 ns on two endpoints (TNS
-0.572 ns), against -0.061 ns in run 22:

=================================================== ============
Endpoint                                            Slack
=================================================== ============
``g_seed[4].u_queue/entry_valid[2]``                -0.339 ns
``u_window_compare/g_lane[3].head_front[13]``       -0.234 ns
=================================================== ============

Both lie on the match loop, from the match buffers' head flags over the
crossbar's fit and accept into the queues and back to the buffers. The
crossbar's fit now forms a count for each room of the next event below
the lane number from the lower lanes' event flags, which adds two to three
gate levels on the paths from ``head_next_event``.

Detailed routing and the final database
=======================================

Detailed routing ended with no violation after 83 minutes (run 22: 61),
its first iterations at 61,680 and 37,495 violations. The antenna stage
found 63 nets over the ratio against the global routes (run 22: 41) and
put in its diodes and jumpers; the sign-off count is given below. The ECO
stage's one-corner views read setup -0.451 ns (TNS -3.647 ns) at ss and
hold +0.127 ns at ff, with no slew violation and one or two capacitance
violations, and the stage took no round, as in run 22. The final database
holds 2,702,786 um2 of cells and macros (52%).

The chains hold 10,335 flops in 1,291 or 1,292 per chain, with 18 lockup
latches (1,292 to 1,300 elements).

The congestion report of the global routing stage (``5_1_congestion.rpt``)
holds three markers, two on the top edge of lane 1's hit buffer SRAM and
one in the channel's east half, while the log gives no overflow for the
stage's first route. The stage's later incremental routes name files of
their own, but only the first name is written, so the report and the
picture (``doc/images/congestion.png``) show the stage's last incremental
route.

Sign-off
========

``make signoff SIGNOFF_ARGS=--record`` ran once in the main checkout at
commit 9334db6 (release 1.5, views written from this run's database),
with ``build/`` holding this run's stage results, so no flow stage ran
again. The sign-off command ended SIGNOFF FAIL: 27 checks passed, among
them DRC (no marker), LVS, clocks, rebuilt, rtl, gatesim, equiv, bench,
coverage, mutants and IR drop, antenna and slack stayed open, and
electrical failed on capacitance::

    fail capacitance/func/ss_100C_1v60: 2 pins over; worst
      g_lane[1].u_hit_buffer/u_sram/u_macro/dout1[21] 62.07 fF (at most 27.56),
      g_lane[0].u_hit_buffer/u_sram/u_macro/dout1[0] 30.01 fF (at most 27.56)
    fail setup/func/ss_100C_1v60: -0.4513 ns (at least 0),
      u_window_compare/g_lane[1].has_even$_DFF_PN0_/Q to
      g_seed[4].u_queue/entry_valid[2]$_DFF_PN0_/D; 35 of 27212 endpoints miss,
      by 3.647 ns in all

Every project check passed, and every failing case failed as it must. The
clock checks pass at ss, tt and ff for the first time: clk_core's skew at
ss is 0.583 ns against 0.6 (run 22: 0.662 ns), its insertion 3.468 ns.

=================================== =============== ===============
Figure                              Run 22          Run 23
=================================== =============== ===============
Setup at ss, func                   -0.319 ns       -0.451 ns
Failing endpoints, TNS              27, -2.95 ns    35, -3.65 ns
Hold, worst (ff)                    +0.041 ns       +0.127 ns
clk_core insertion / skew at ss     3.476 / 0.662   3.468 / 0.583
Largest crossing skew at ss         +0.512 ns       +0.376 ns
Clock pin transition at tt          0.129 ns        0.141 ns
Capacitance                         met             2 pins over
Antenna nets                        41              63
Overflow, first global route        17              0
Power (workload, tt)                151.1 mW        153.5 mW
IR drop                             0.43%           0.43%
Scan flops in 8 chains              10,018          10,335
=================================== =============== ===============

The setup miss grew with the crossbar's fit logic (see the global routing
stage), while the clock skew that run 22 lost on its worst path is gone.
The two capacitance pins are SRAM read data outputs whose nets the
detailed router lengthened; the ECO stage's electrical round, which cured
such pins in run 18, is off since run 21, and no further run was made.

Not done
========

* No ECO round on the routed database for the two SRAM output pins, and
  no further flow run for the setup miss.
* The 63 antenna nets were not sorted into classes.
* Tree-stage clock figures on placement parasitics were not measured with
  the clock check script for this run.
