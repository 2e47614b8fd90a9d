.. ============================================================================
.. 27_jump_mends.rst
.. The jump mends laid out from synthesis
.. ============================================================================

==========================================================
Run 27: the jump mends from synthesis
==========================================================

Run 27 lays out from synthesis the RTL of commit b95afb5: a crossing
header that its stream takes as 128 or more crossings on (a jump) moves
the block's newest crossing, and clears that stream's loss range. The
flow, its settings and its scripts are run 26's (two antenna rounds in
the detailed router's session). Every stage ran on eight threads.

Why
===

With the RTL of release 1.8, streams that jumped from crossing 0x13 to
0x93 (or to 0xB4) left the block's newest crossing at 0x13, since it
moved only to a tag newer by the tag rule. A silent stream's crossings
0x10 to 0x13 then aged against a reference a wrap behind the other
streams and were read by the events 0x10 to 0x13 of the next wrap: 12
old hits in all. The bench phase ``jump_ages_held`` (``streams``) shows
it on that RTL, run alone: 24 errors, stream 3's three hits in each of
the eight events of its two jumps. A second phase, ``range_behind_jump``,
fails on the RTL with the tracker mend alone: a stream that lost
crossing T and jumped back to T by 248 kept T in its loss range, and the
event of the new T closed with the loss flag in its header and closing
slots. Both pass on commit b95afb5, as do the other ten tests (11
cycles, 3,937 hits per kcycle). The phases ``rewind_under_event`` and
``rewind_with_event`` expected the earlier rule, under which one
stream's jump left the other streams' crossings alone, and now expect
them dropped.

Synthesis and placement
=======================

Synthesis gave 58,655 cells without buffers and ties (run 24: 57,205)
and 628,904 um2 of them (run 24: 624,112 um2). The mends add 3,855 um2:
3,525 um2 in the four hit buffers (the nine-bit step, the ten-bit lag
and its wider sums, the jump flag and the range clear) and 330 um2 in
the crossing tracker. The modules whose RTL did not change came out 270
um2 larger in all, although each is synthesized on its own (the seed
queues 39 to 61 um2 smaller each, the ring interface 320 um2 and the
window compare 220 um2 larger). Synthesis repeats exactly: CI's
synthesis of the same commit gave the same area to the last digit. The
first placement reads 48.33% utilization (run 24: 48.23%), which the
floorplan check's listed miss now holds. After detailed placement setup
at ss with ideal clocks read +0.029 ns (run 24: -0.015 ns) and hold at ff
+0.052 ns (run 24: +0.056 ns).

Clock tree
==========

The clock tree stage read -0.216 ns at ss (run 24: -0.025 ns). Its
worst path ran from lane 2's coordinate (``tok_phi[2]``) over a chain of
20 repeaters, about 4.5 ns of wire, into the window compare's
``head_front[1]`` of lane 2.

Global routing
==============

The first global route left 27 overflow markers (run 24: 29). The
stage's first setup repair ended at -0.070 ns, its worst endpoint then
the crossing tracker's ``pair_tag[7]``, behind the new jump selection;
the diodes and incremental routes took it to -0.503 ns, and the second
repair ended the stage at -0.075 ns (TNS -0.694 ns; run 24: -0.096 ns,
TNS -0.096 ns), with 10 slew and 8 capacitance misses on the global
routing estimates (run 24: none). The stage's last incremental route
left 3 markers (run 24: 2): two on the top edge of lane 1's hit buffer
SRAM (``g_lane[1].read_data[18]``, ``[20]`` and ``[29]``) and one on
module map copy A (``copy_a_port1[25]``). The antenna repair at global
routing went from 560 nets over the ratio to 3.

Detailed routing
================

The router's first pass ended with no violation and 74 nets over the
antenna ratio (run 24: 72). The first antenna round left 2, the second
put in 6 diodes and left none, and the router ended each round with no
violation. The stage took about 107 minutes.

ECO stage and final database
============================

The ECO stage's views of the routed database read setup -0.310 ns (TNS
-4.220 ns) at ss and hold +0.117 ns at ff, with 12 slew misses at ss and
none at ff, and no capacitance miss. The worst endpoints are the enables
of the cloned seed queue clock gates ``ctree_core_gate_8_12`` to ``_15``
(-0.310 ns), then seed queue state (``g_seed[10].u_queue/place_free[6]``
-0.195 ns, ``g_seed[1].u_queue/entry_valid[4]`` -0.144 ns). With
ECO_ROUNDS and ECO_ELECTRICAL at 0 the database passed on unchanged. The
antenna check of the routed database found no net over the ratio.

The electrical round was tried on a copy of the stage results
(``ECO_ELECTRICAL=1`` on the command line, not committed). It found the
12 pins on two nets, sized their drivers up
(``u_seed_crossbar/wire12918`` buf_2 to buf_16 and
``u_control_registers/_1413_`` a22o_1 to a22o_4), took the wires of 30
nets off and routed them again to no violation in 1,145 s, but the
routed database then had one net over the antenna ratio against none
before, and the stage stopped on its own check. The round was not taken.

Sign-off
========

``make release-views RELEASE_RUN=27`` built the hand-off from the final
database (timing view check within 0.002 ns at each corner, GDS read
back, crossing report passed at ss and ff), and ``make signoff
SIGNOFF_ARGS=--record RELEASE_RUN=27`` ran once on it, with the slack,
electrical, utilization and global routing rows of ``signoff/pending``
rewritten for run 27 before it started; the slack and electrical rows'
reasons were completed with its figures afterwards.

The verdict was SIGNOFF OPEN with 28 checks passed:

* slack stayed open: setup at ss in the functional mode -0.310 ns on 64 of
  28,018 endpoints (-4.22 ns in all), the enables of the cloned seed queue
  clock gates launched from ``g_seed[9].u_queue/entry_valid[2]`` at 3.365
  ns and captured at 2.577 ns; hold met at every corner (+0.117 ns worst
  at ff); the shift mode met at every corner;
* electrical stayed open: 12 pins over the slew limit at ss in both
  modes, worst 1.053 ns at the antenna diodes ``ANTENNA_3219`` and
  ``ANTENNA_3221`` (limit 0.75 ns); capacitance and clock pin slew (0.133
  ns at tt) met;
* antenna passed with no net over the ratio, DRC passed with no marker,
  LVS, routing and parasitics were clean, and rtl, equiv, gatesim, clocks,
  crossings, IR drop (0.44%, 7.87 mV), power (157.1 mW at tt), bench,
  coverage (100% of 1,128 lines and 471 branches) and the mutants (29 of
  30, 20 of 20) passed.

The project checks of ``make signoff`` gave: the clock checks failed at
ss, clk_core insertion 3.505 ns against 3.5 ns and skew 0.610 ns against
0.6 ns (run 26: 3.433 ns and 0.593 ns), and passed at tt (1.985 ns,
0.362 ns) and ff; clk_half 3.392 ns and clk_quarter 3.770 ns at ss, the
exported clocks 0.101 ns and 0.081 ns from their port registers, and
every crossing within the skew limit (worst +0.501 ns, clk_core to
clk_quarter). The crossing report passed at ss and ff. The reset pulse
check gave 0.997 ns at ``rst_core_n`` (the clk_half synchronizer) and
0.622 ns at ``rst_ring_n`` against 1 ns. The scan flush, scan select,
four-state on the RTL and the final netlist and the module map reset check
passed, every failing case failed as it must, and the utilization check
failed at 48.33%. ``runs/reports/run27_path_summaries.rpt`` gives the
worst paths.
