.. ============================================================================
.. 24_age_reference.rst
.. Age reference, ring framing and match loop from synthesis
.. ============================================================================

==========================================================
Run 24: age reference, ring framing and match loop
==========================================================

Run 24 lays out from synthesis the RTL of commit b9f0003: crossings that
age against the block's newest crossing, no flush at the end of a
silence, the event flag of a crossing lost under its event, the ring
node's framing after a ring reset, and the match loop restructure. Its
detailed routing stage ran with the straight SRAM output guides of
commit 8638ce2; the earlier stages are those of run 23's flow. Every
stage ran on eight threads.

Synthesis and placement
=======================

Synthesis gave 57,205 cells without buffers and ties (run 23: 54,975),
about 30,900 um2 more logic: the four hit buffers 20,400 um2, the crossing
tracker 3,750 um2, the seed queues' free flags 4,790 um2, the window
compare 1,110 um2 and the crossbar 830 um2. The first placement reads
48.23% utilization, outside the floorplan check's 46.0% +/- 2.0 points,
which ``signoff/pending`` lists. After detailed placement setup at ss with
ideal clocks read -0.015 ns on one endpoint (lane 0's head_front[13]),
and hold at ff +0.056 ns.

Global routing
==============

The first global route left 29 overflow markers (run 23: 0). The stage's
first setup repair went from -0.999 ns to -0.136 ns, the diodes and
incremental routes took it to -0.855 ns, and the second repair ended the
stage at -0.096 ns (TNS -0.096 ns) on one endpoint, against -0.339 ns in
run 23. The event-flag paths of run 23's worst family no longer appear.

Detailed routing
================

Six SRAM output nets had global routes more than two tiles beyond their
pins and were given straight guides (``macro_guides.tcl``), among them
lane 0's read_data[0]. The router ended with no violation.

ECO stage and final database
============================

The ECO stage extracted the routed wires and read them one corner a
session: setup -0.206 ns (TNS -0.696 ns) at ss, hold +0.107 ns at ff, and
no slew or capacitance miss at either corner. With ECO_ROUNDS and
ECO_ELECTRICAL at 0 the database passed on unchanged. The antenna check
of the routed database found 72 nets over the ratio (82 pins): 53 on met3,
14 on met1 and 5 on met2, 16 of them within 10% of the ratio and 40 more
than 25% over it. The global routing stage had ended with one net over
the ratio, so the router's layers, not the global routes, put them there.
The final database holds no routing open (80,808 nets checked), and its
design area is 2,746,021 um2 (53% of the core).

Sign-off
========

``make release-views RELEASE_RUN=24`` built the hand-off from the final
database (timing view check within 0.002 ns at each corner, GDS read
back, crossing report passed at ss and ff), and ``make signoff
SIGNOFF_ARGS=--record RELEASE_RUN=24`` ran once on it with the
``signoff/pending`` rows of run 23. The verdict was SIGNOFF FAIL with 27
checks passed:

* slack stayed open: setup at ss in the functional mode -0.2056 ns on 16
  of 27,945 endpoints (-0.696 ns in all), against -0.451 ns in run 23
  and -0.319 ns in run 22; hold met at every corner (+0.107 ns worst at
  ff); the shift mode met at every corner;
* antenna stayed open with the 72 nets above (run 23: 63, run 22: 41);
* electrical failed only because its six capacitance rows found nothing
  to fail: the two SRAM read data pins of run 23 and every other pin meet
  their capacitance limits at every corner and in both modes;
* DRC passed with no marker, LVS, routing and parasitics were clean, and
  rtl, equiv, gatesim, clocks, crossings, IR drop (0.43%, 7.79 mV) and
  power (155.7 mW at tt) passed, as did bench (11 cycles, 3,937 hits per
  kcycle), coverage (1,117 of 1,117 lines, 470 of 470 branches) and the
  mutants (29 of 30, survivor 9; 20 of 20).

The project checks of ``make signoff`` passed but one: the clock checks at
ss, tt and ff (clk_core insertion 3.433 ns and skew 0.593 ns at ss;
clk_half 3.394 ns, 0.193 ns; clk_quarter 3.759 ns, 0.064 ns; exported
clocks within 0.171 ns of their port registers), the crossing report,
scan flush on the final netlist (eight chains of 1,334 or 1,335 flops,
10,679 flops), scan select, four-state on the RTL and the final netlist,
the module map reset check on the final database, and each check's
failing case. The utilization check failed at 48.23%, the listed miss
above.

Worst setup paths
=================

``runs/reports/run24_path_summaries.rpt`` (``make path-summaries`` on the
final database with the sign-off parasitics) lists the ten worst
endpoints of each mode. All ten at ss in the functional mode start at
seed queue 4's entry_later[7] and run through the queue's room count, the
seed crossbar's fit and a row of repeaters across the crossbar to seed
queue 10's entry_valid or to lane 3's match buffer registers in the
window compare. The worst path's data takes 12.190 ns, within the
period, and it loses 0.444 ns to clock skew: its launch leaf, behind two
delay cells of the tree's drop 19, sees the clock at 3.473 ns, and the
capture leaf at 3.029 ns.

Not run
=======

No ECO round or electrical round ran on this database, and no antenna
round after detailed routing.
