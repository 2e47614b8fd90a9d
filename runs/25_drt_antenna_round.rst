.. ============================================================================
.. 25_drt_antenna_round.rst
.. Antenna round in the detailed router's own session
.. ============================================================================

==========================================================
Run 25: antenna round in the detailed router's session
==========================================================

Run 25 takes run 24's stages up to global routing as they stand (their
inputs are unchanged, so their stage hashes hold) and runs detailed
routing again with one antenna round after the first pass, inside the
router's session (commit 5dabd5e, ``DRT_ANTENNA_ROUNDS = 1``,
``DRT_ANTENNA_MARGIN = 10``). Every later stage, the hand-off views and
the sign-off run follow from that database. Every stage ran on eight
threads.

Why in the router's session
===========================

Run 24's routed database held 72 nets over the antenna ratio. A trial
round on it in a new session (diodes at a margin of 10%, the clock trunk
wires taken off as in ``antennas_fill.tcl``, then the router) read every
global route back as a guide and routed the whole block again: the router
stopped twice at flop reset pins without access points (DRT-1231), each
time from the start, and after 20 minutes it stood at 1,143 violations in
its first pass, so the trial was stopped. The router keeps its own copy
of the routed block between two calls in one session, so a second call
after the repair routes only the changed nets and their neighbourhoods.

Detailed routing
================

The first pass is run 24's: the same guides, seed and threads gave the
same result, 0 violations and the same 72 nets over the ratio, and it is
saved as ``5_2_route_drt_first.odb``. The round's repair found 79
violations on the routed wires and put in 106 diodes, 16 of which the
detailed placer legalized by a short move. The router then rebuilt its pin access (4 minutes), and its
passes on the changed regions went from 3,849 violations after the first
(1 minute 21 s; shorts on met1 to met3 beside the new diodes) to none
after the eighth (4 minutes 29 s in all). The round took about 20 minutes
and the stage 6,418 s. No pin lost its access points, so no wire was taken
off.

After the round 2 nets are over the ratio (2 pins), against 72: lane 0's
hit buffer net ``g_stream[1].lag[6]`` on met1 (425.08 against 400) and
the event packer's ``net8673`` on met3 (487.79 against 400). Neither was
among the 72; the router's new passes lengthened them. The routing opens
check found no open in 80,808 nets.

ECO stage and final database
============================

The ECO stage's views of the routed database read setup -0.206 ns (TNS
-0.466 ns) at ss and hold +0.107 ns at ff, with no slew or capacitance
miss at either corner (run 24: -0.206 ns, TNS -0.696 ns). With no round
set, the database passed on unchanged.
The final database holds no routing open (80,808 nets checked), and its
design area is 2,746,286 um2 (53% of the core).

Sign-off
========

``make release-views RELEASE_RUN=25`` built the hand-off from the final
database (timing view check within 0.002 ns at each corner, GDS read
back, crossing report passed at ss and ff), and ``make signoff
SIGNOFF_ARGS=--record RELEASE_RUN=25`` ran once on it, beside run 26's
detailed routing on eight threads, in 51 minutes. The sign-off run read
the ``signoff/pending`` rows of run 24. The verdict was SIGNOFF OPEN with
28 checks passed:

* slack stayed open: setup at ss in the functional mode -0.2061 ns on 7 of
  27,945 endpoints (-0.466 ns in all; run 24: 16 endpoints, -0.696 ns);
  hold met at every corner (+0.107 ns worst at ff); the shift mode met at
  every corner;
* antenna stayed open with the 2 nets above (run 24: 72);
* electrical passed: slew, capacitance and clock pin slew (0.136 ns at tt)
  meet their limits in both modes at every corner;
* DRC passed with no marker, LVS, routing and parasitics were clean, and
  rtl, equiv, gatesim, clocks, crossings, IR drop (0.43%, 7.82 mV) and
  power (155.7 mW at tt) passed, as did bench (11 cycles, 3,937 hits per
  kcycle), coverage (1,117 of 1,117 lines, 470 of 470 branches) and the
  mutants (29 of 30, survivor 9; 20 of 20).

The project checks of ``make signoff`` passed but one: the clock checks at
ss, tt and ff (clk_core insertion 3.433 ns and skew 0.593 ns at ss;
clk_half 3.394 ns, 0.193 ns; clk_quarter 3.759 ns, 0.064 ns; exported
clocks within 0.171 ns of their port registers), the crossing report,
scan flush on the final netlist (eight chains of 1,334 or 1,335 flops),
scan select, four-state on the RTL and the final netlist, the module map
reset check on the final database, and each check's failing case. The
utilization check failed at 48.23%, run 24's listed miss.

``runs/reports/run25_path_summaries.rpt`` gives the worst paths. They are
run 24's: from seed queue 4's entry_later[7] over the seed crossbar into
seed queue 10's entry_valid and lane 3's match buffer registers, the worst
with 12.190 ns of data path and 0.444 ns lost to clock skew (launch 3.474
ns, capture 3.030 ns).
