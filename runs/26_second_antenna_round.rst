.. ============================================================================
.. 26_second_antenna_round.rst
.. A second antenna round in the detailed router's session
.. ============================================================================

==========================================================
Run 26: a second antenna round in the router's session
==========================================================

Run 26 takes run 24's stages up to global routing as they stand and runs
detailed routing again with two antenna rounds in the router's session
(commit 093f5e9, ``DRT_ANTENNA_ROUNDS = 2``, ``DRT_ANTENNA_MARGIN = 10``),
since run 25's single round left 2 nets over the ratio that its own router
passes had lengthened. Every later stage, the hand-off views and the
sign-off run follow from that database. Every stage ran on eight threads;
run 25's sign-off run shared the machine with the stage's first hour.

Detailed routing
================

The first pass and the first round repeat run 25 exactly: 0 violations
and 72 nets over the ratio after the first pass, 106 diodes, and the same
violation counts in each of the round's passes (3,849 after the first, 0
after the eighth), with 2 nets over the ratio after it. The second round
put in 2 diodes, one on each of those nets; the router's passes went from
135 violations after the first to none after the sixth, in about 5
minutes after a new pin access of 4 minutes. No pin lost its access
points, so no wire was taken off. The stage took 6,854 s (run 25: 6,418
s with one round).

The antenna stage's check found no net over the ratio, and the routing
opens check found no open in 80,808 nets.

ECO stage and final database
============================

The ECO stage's views of the routed database read setup -0.206 ns (TNS
-0.467 ns) at ss and hold +0.107 ns at ff, with no slew or capacitance
miss at either corner; the database passed on unchanged. The final
database holds no routing open, and its design area is 2,746,291 um2
(53% of the core).

Sign-off
========

``make release-views RELEASE_RUN=26`` built the hand-off from the final
database (timing view check within 0.002 ns at each corner, GDS read
back, crossing report passed at ss and ff), and ``make signoff
SIGNOFF_ARGS=--record RELEASE_RUN=26`` ran once on it in 40 minutes, with
the antenna row taken out of ``signoff/pending`` before it started. The
verdict was SIGNOFF OPEN with 29 checks passed:

* slack stayed open: setup at ss in the functional mode -0.2062 ns on 7 of
  27,945 endpoints (-0.467 ns in all); hold met at every corner (+0.107 ns
  worst at ff); the shift mode met at every corner;
* antenna passed: no net breaks an antenna rule;
* electrical passed: slew, capacitance and clock pin slew (0.136 ns at tt)
  meet their limits in both modes at every corner;
* DRC passed with no marker, LVS, routing and parasitics were clean, and
  rtl, equiv, gatesim, clocks, crossings, IR drop (0.43%, 7.82 mV) and
  power (155.7 mW at tt) passed, as did bench, coverage and the mutants
  with run 25's figures.

The project checks of ``make signoff`` gave run 25's figures: the clock
checks at ss, tt and ff (clk_core insertion 3.433 ns and skew 0.593 ns at
ss), the crossing report, scan flush on the final netlist (eight chains of
1,334 or 1,335 flops), scan select, four-state on the RTL and the final
netlist, the module map reset check and each check's failing case passed;
the utilization check failed at 48.23%, run 24's listed miss.
``runs/reports/run26_path_summaries.rpt`` gives the worst paths, run 25's
to the three decimals that it prints.
