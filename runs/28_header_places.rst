.. ============================================================================
.. 28_header_places.rst
.. The header places laid out from synthesis
.. ============================================================================

==========================================================
Run 28: header places from synthesis
==========================================================

Run 28 lays out from synthesis the RTL of commit 5dbf537: each crossing
header of a stream that holds a crossing and is not aged lies at the
stream's newest crossing plus its distance from it, and the block's
newest crossing moves to the furthest place announced. The flow, its
settings and its scripts are run 27's. Every stage ran on eight threads.
Run 28b takes run 28's stages up to the clock tree as they stand and runs
global routing and the later stages with the slow corner's layers at the
kit's maximum extraction rules (``GRT_WIRE_RC_RULES = 1``).

Why
===

Run 27's RTL (commit b95afb5) judged a jump against the lane's copy of the
block's newest crossing, which did not yet hold the other streams' step,
and the crossing tracker moved the block's newest crossing by 128 to 256
whenever a jump's tag was not newer than its own reference. A stream 118
to 125 crossings behind the others that caught up in one header at the
other streams' header of that crossing, or one or two clk_half edges
later, moved it a whole wrap on when the plain headers counted first, so
every stream's crossings were dropped. The new ``streams`` phases
``jump_meets_header`` (lags 118 and 125 at the same edge, 121 one edge
later and 125 two edges later) fail on run 27's RTL, the later two with
all ten hits of the event lost and 8 losses counted in each, and pass on
commit 5dbf537. Each lane now passes the lag that a header gives its
stream, the tracker subtracts the steps that the reference took since the
lane's copy and moves to the furthest place, and a header loaded by the
tag rule 128 behind ages its stream instead of reading 128 ahead, which
the placement would have trusted (the events after the ``header_meets_step``
phases lost the hits of seven streams without that change, since stream
0, loaded 128 ahead, announced a jump).

The mutant that inverts bit 2 of the tag that the first header after a
reset sets survived every test; the ``reset_core`` phase
``held_behind_first`` (a stream's first crossing 124 behind the first
header) was added and kills it.

Synthesis and placement
=======================

Synthesis gave 58,656 cells without buffers and ties (run 27: 58,655) and
632,465 um2 of them (run 27: 628,904 um2). Against run 27 the crossing
tracker grew by 4,637 um2 to 8,720 um2 (the lanes' ten-bit lags, the pair
stage's lag arithmetic and the twelve-bit reference stage), the four hit
buffers by 1,853 um2 (the header's lag to the tracker, the loaded lag of
128), and the other modules came out 2,929 um2 smaller. The first
placement reads 48.40% utilization (run 27: 48.33%, release 1.8: 48.23%),
which the floorplan check's listed miss now holds. After detailed
placement setup at ss with ideal clocks read -0.154 ns (run 27: +0.029
ns), on the match loop from seed queue 8 through the crossbar into lane
2's ``head_front[13]``, and hold at ff +0.051 ns.

Clock tree
==========

The clock tree stage read -0.035 ns at ss (run 27: -0.216 ns) and hold
+0.152 ns at ss, with no slew or capacitance miss.

Global routing
==============

The first global route left 20 overflow markers (run 27: 27, release
1.8: 29). The stage's first setup repair went from -1.251 ns to -0.450
ns, with lane 2's ``head_front[13]`` worst throughout; the diodes and
incremental routes took it to -1.231 ns (TNS -17.7 ns), and the second
repair ended the stage at -0.477 ns (TNS -1.048 ns; run 27: -0.075 ns),
with 3 slew and 3 capacitance misses on the global routing estimates. The
worst endpoint at the stage's end is the crossing tracker's
``newest_tag[7]``: a path of 27 cells inside the tracker from
``newest_step[0]`` through the reference stage's sum with the pair's lag,
the comparison of the two pairs, the choice and the subtraction from the
reference, about 11.7 ns of logic at ss. The comparison does not need the
sum, since both pairs add the same step (or the same reference, for a
header taken by the tag rule), so the two can run side by side with the
same behaviour; that change needs synthesis again and is not in run 28.
The next are lane 2's ``head_front[13]`` (-0.443 ns), ``front_even[13]``
and ``front_odd[13]``. The stage's last incremental route left 4 markers
(run 27: 3, release 1.8: 2), on the top edges of lane 0's and lane 1's
hit buffer SRAMs (``g_lane[0].read_data[23]``, ``g_lane[1].read_data[10]``,
``[20]``, ``[21]`` and ``[29]``).

Run 28b: global routing at the maximum rules (trial, not taken)
===============================================================

Sign-off extracts the slow corner with the kit's maximum extraction
rules, whose tables give about 1.35 times the nominal resistance of a
least-width wire on met1 to met4 and 1.03 to 1.10 times its capacitance
over the substrate, while the flow's estimates take the platform's
nominal layer values. On run 28's first global route, before any repair,
the worst path read -1.000 ns with the nominal values and -1.169 ns with
the layers scaled to the maximum rules, and run 27 had lost 0.235 ns from
the global routing stage's end to its routed database. Run 28b took run
28's clock tree stage as it stands and ran global routing with the slow
corner's layer values scaled by the rules' mean ratios (a script and a
setting of the trial's own, not kept in the tree). Its first global route
left 24 markers, its stage ended at -0.735 ns (TNS -1.624 ns) in that
view, with the tracker's ``newest_tag[7]`` worst, and 5 slew and 2
capacitance misses. Read in the same view, run 28's stage result gave
-0.617 ns (lane 2's ``head_front[13]``) and -0.555 ns (the tracker), so
the trial was stopped before detailed routing and run 28 went on.

Detailed routing
================

Detailed routing started again from the global routing stage's result
after its first start had been stopped with run 28b's processes, five
minutes in; the stage then ran alone on the machine. The router's first
pass ended with no violation and 77 nets over the antenna ratio (run 27:
74). The first antenna round put in 109 diodes and left 3, the second put
in 13 and left none, and the router ended each round with no violation.
The stage took 7,372 s (run 27: about 107 minutes); the global routing
stage took 5,103 s beside run 28b's. The antenna stage's check found no
net over the ratio, and the routing opens check found no open in 81,894
nets.

ECO stage and final database
============================

The ECO stage's views of the routed database read setup -0.414 ns (TNS
-6.903 ns) at ss and hold +0.077 ns at ff, with 3 slew misses at ss and
none at ff, and no capacitance miss. The worst endpoints at ss are lane
2's ``head_front[13]`` (-0.414 ns) and ``front_even[13]`` (-0.230 ns) at
the end of the match loop, and the recovery checks of seed loader and
window loader registers at the release of the core reset (-0.234 ns at
``u_seed_loader/remaining[4]``), which run 27 met. The crossing tracker,
worst at the global routing stage's end, no longer shows among them. With ECO_ROUNDS and ECO_ELECTRICAL at 0
the database passed on unchanged.

Sign-off
========

``make release-views RELEASE_RUN=28`` built the hand-off from the final
database (timing view check within 0.002 ns at each corner, GDS read
back), and ``make signoff SIGNOFF_ARGS=--record RELEASE_RUN=28`` ran on
it with the utilization and global routing rows of ``signoff/pending``
rewritten for run 28 and the slack and electrical rows' reasons still
those of run 27. That run
found a recovery miss that no row named, so its verdict would have been
SIGNOFF FAIL; it was stopped during its DRC check, after every project
check had run, the recovery and clock rows were added and the other rows
rewritten for run 28, and ``signoff run signoff/roi_preselector.toml
--record`` ran once more on the same database.

The verdict was SIGNOFF OPEN with 28 checks passed:

* slack stayed open: setup at ss in the functional mode -0.414 ns on 24 of
  28,017 endpoints (-1.624 ns in all), lane 2's ``head_front[13]`` from
  ``g_lane[2].u_coordinate/tok_phi[3]``; recovery at ss -0.234 ns on 28 of
  3,525 endpoints (-5.279 ns in all), the core reset's release into seed
  loader and window loader registers through a 1.22 ns hold delay cell
  and 26 repeaters; hold met at every corner (+0.077 ns worst at ff); the
  shift mode met at every corner;
* electrical stayed open: 3 pins over the slew limit at ss in both modes
  in lane 1's hit buffer, worst 0.783 ns at ``_6719_/A`` and ``_6714_/A``
  (limit 0.75 ns); capacitance and clock pin slew met;
* antenna passed with no net over the ratio, DRC passed with no marker
  (1,960 s), LVS, routing and parasitics were clean, and rtl, equiv,
  gatesim, clocks (clock pin slew 0.138 ns at tt), crossings, IR drop
  (0.43%, 7.82 mV), power (156.7 mW at tt), bench (11 cycles, 3,937 hits
  per kcycle), coverage (100% of 1,141 lines and 482 branches) and the
  mutants (29 of 30, 20 of 20, the survivor the known equivalent one)
  passed.

The project checks of ``make signoff`` gave: the clock checks failed at
ss, clk_core insertion 3.552 ns against 3.5 ns and skew 0.662 ns against
0.6 ns (run 27: 3.505 ns and 0.610 ns), and passed at tt (2.007 ns, 0.384
ns) and ff (1.343 ns, 0.244 ns); clk_half 3.420 ns and clk_quarter 3.732
ns at ss, the exported clocks 0.165 ns and 0.092 ns from their port
registers, and every crossing within the skew limit (worst +0.527 ns,
clk_core to clk_quarter). The crossing report passed at ss and ff. The
reset pulse check gave 0.889 ns at ``rst_core_n`` (the clk_core
synchronizer) and 0.625 ns at ``rst_ring_n`` against 1 ns. The scan flush
(eight chains, seven of 1,340 flops and one of 1,341, 18 lockup
latches), scan select, four-state on the RTL and the final netlist and
the module map reset check passed, every failing case failed as it must,
and the utilization check failed at 48.40% (53.43% on the final
database). ``runs/reports/run28_path_summaries.rpt`` gives the worst
paths.
