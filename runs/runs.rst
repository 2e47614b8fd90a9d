.. ============================================================================
.. runs.rst
.. Table of implementation runs
.. ============================================================================

=======================================
ROI Hit Preselector: Runs
=======================================

Every run that decided something is listed below with the commit of its
RTL and scripts. Timing is at the slow corner (ss, 1.60 V, 100 C) with
ideal clocks, 5% derates, 10% on the SRAMs and the clocks' setup
uncertainty. Hold is at the fast corner. Area is the flow's design area
(standard cells and macros) after detailed placement, and utilization is
that area over the core. Runs 01 to 03b used the first outline (die 2,670 x
1,780 um) and the later runs the grown one (2,808 x 1,872 um). Runs 03b
and 06 were taken through trial global routes without repair, and no run
had finished detailed routing; run 08 gives the router's own violation
count at the iteration where it was stopped. Run 06 lists the last of
its three trials. Run 08 gives the global routing stage instead: propagated
clocks, global routing parasitics, and area after that stage's repair.
Run 09 gives its placement with the overflow of its global routing before
repair. Row 09r is the same run routed to GDS: setup and its TNS are the
sign-off run's functional mode at ss with extracted parasitics, hold its
worst at ff, DRC the detailed router's final count, and area that of the
final database without fill. Row 10r is run 10, placed and routed again
from the same netlist with the fixes found on run 09, given as row 09r.
Row 11r is run 11, from a new netlist (packed seed queue array) with the
clock trunk and tap, given as row 09r; its antenna figure is without a
round after detailed routing. Row 12r is run 12, run 11's netlist with the
wider middle channel and one-corner repair sessions, given as row 09r; its
hold is the worst at every corner in the functional mode. Row 13r is run
13, run 12's placement with a second setup repair at global routing, given
as row 12r; it is the release run. Row 14t is run 14, the ECO stage's round
on run 13's routed database as a trial, given by the ECO stage's views
(extracted with sign-off's rules, each corner alone) and the router's
count; it was not taken, and run 13 stays the block's final database. Rows
15a to 15c are run 15: the release flow rebuilt on a new machine (15a),
and two variants from its placement (15b, 15c) with setup, hold and TNS
from the sign-off command's timing groups alone (no whole sign-off run);
15c is the flow of the commit that adds its record, and 15b that flow
without the SRAM input buffers. Rows 16a to 16d are run 16: run 15c's flow
rebuilt (16a), and two variants from its placement (16b, 16d), given as
rows 15a to 15c; 16b's flow was never committed, and its scripts are
described in run 16's record. Row 16d is the release 1.1 run, given by
the whole sign-off run of commit 4bf0032. Row 17 is run 17, run 16d's
placement with the transition-bounded leaf step, given by the whole
sign-off run of its release (1.2). Row 18 is run 18, run 17's routed
database through the ECO stage's electrical round, given by the whole
sign-off run of its release (1.3); its overflow is run 17's global
routing, which it keeps. Row 19t is run 19, the electrical round with setup
resizing on run 17's routed database as a trial, given by its sign-off
timing groups (setup, TNS) and the ECO stage's view at ff (hold); its
scripts are those of commit ae72122 with ECO_SETUP_SIZING = 1, and it
was not taken. Row 20t is run 20, the SRAMs 0.35 um lower as a trial,
given by the overflow of its first global route; its floorplan change was
never committed and is described in its record, and it was not taken.
Row 21 is run 21, run 17's placement with the drop-point clock structure
and the ECO stage's electrical round off, given by its sign-off run from
a clean checkout of commit b43cf8c (not a release). Row 22 is run 22,
from synthesis with the restructured match loop and the tree's leaf
elements matched, given as row 18 by the sign-off run of its release
(1.4). Row 23 is run 23, from synthesis with the selection mends, given as
row 18 by the sign-off run of its release (1.5). Row 24 is run 24, from
synthesis with the age reference, ring framing and match loop mends,
given as row 18 by the sign-off run of its release (1.6, the commit tagged
``v1.6``). Row 25 is run 25, run 24's global routing stage routed again in
detail with an antenna round in the router's session, given as row 18 by
the sign-off run of its release (1.7, the commit tagged ``v1.7``). Row 26 is run 26, the same with a second antenna round, given as row 18
by the sign-off run of its release (1.8, the commit tagged ``v1.8``). Row 27 is run 27, from
synthesis with the jump mends, given as row 18 by its sign-off run (not a
release).

=== ======= ======= ========= ======== ======== ========= ======== ========== ========== =====
Run Commit  WINDOWS Stage     WNS (ns) TNS (ns) Hold (ns) Overflow DRC        Area (um2) Util.
=== ======= ======= ========= ======== ======== ========= ======== ========== ========== =====
01  c219257 16      synthesis
02  c219257 16      placement -3.647   -1,394.1 0.049     not run  n/a        2,632,770  56%
03  0b718bf 12      placement -1.327   -192.8   0.053     not run  n/a        2,495,112  54%
03b 7e392e3 12      placement -0.310   -20.5    0.052     14,796   n/a        2,513,497  54%
04  3bd5939 12      placement -1.284   -13.5    0.057     not run  n/a        2,523,858  49%
05  3c8cf4b 12      placement -0.450   -1.6     0.055     not run  n/a        2,520,764  49%
06  4c2948b 12      placement -0.061   -0.1     0.053     539      n/a        2,519,703  49%
07  97cf333 12      clock     see 07            see 07    not conv n/a        2,519,703  49%
08  53e0082 12      glob. rt. -0.678   -7.1     -0.242    594      1,410 it.9 2,606,141  51%
09  b84afac 12      placement -0.174   -0.6     0.052     108      n/a        2,527,603  49%
09r b0770b1 12      sign-off  -2.298   -471.9   0.051     108      0          2,614,366  51%
10r 6b787ba 12      sign-off  -1.546   -68.6    -0.617    97       0          2,621,183  51%
11r e6ee519 12      sign-off  -1.011   -24.0    -0.023    100      0          2,598,667  50%
12r 25eb6c3 12      sign-off  -0.773   -31.1    +0.073    0        0          2,580,959  50%
13r 9ba10d0 12      sign-off  -0.395   -10.6    +0.097    58       0          2,591,164  50%
14t 9ba10d0 12      ECO view  -1.977   -25.7    +0.051    58       0          2,592,543  50%
15a 8cd22c3 12      sign-off  -0.510   -6.7     +0.043    58       0          2,590,974  50%
15b 8cd22c3 12      sign-off  -0.465   -5.0     +0.088    0        0          2,596,996  50%
15c see 15  12      sign-off  -0.567   -10.6    +0.069    42       0          2,594,587  50%
16a 07d757d 12      sign-off  -0.567   -10.6    +0.069    42       0          2,594,587  50%
16b see 16  12      sign-off  -0.368   -2.5     +0.102    63       0          2,594,338  50%
16d 4bf0032 12      sign-off  -0.492   -8.3     +0.083    30       0          2,594,152  50%
17  376ad59 12      sign-off  -0.450   -3.1     +0.057    34       0          2,593,173  50%
18  b969c66 12      sign-off  -0.459   -4.0     +0.025    34       0          2,593,258  50%
19t ae72122 12      ECO stage -0.661   -9.6     +0.030    34       0          n/a        n/a
20t 1a3cd44 12      global rt                             32       n/a        n/a        n/a
21  b43cf8c 12      sign-off  -0.370   -4.8     +0.103    22       0          n/a        n/a
22  6871ed7 12      sign-off  -0.319   -3.0     +0.041    17       0          2,633,561  51%
23  9334db6 12      sign-off  -0.451   -3.6     +0.127    0        0          2,702,786  52%
24  v1.6    12      sign-off  -0.206   -0.7     +0.107    29       0          2,746,021  53%
25  v1.7    12      sign-off  -0.206   -0.5     +0.107    29       0          2,746,286  53%
26  v1.8    12      sign-off  -0.206   -0.5     +0.107    29       0          2,746,291  53%
27  b95afb5 12      sign-off  -0.310   -4.2     +0.117    27       0          2,748,859  53%
=== ======= ======= ========= ======== ======== ========= ======== ========== ========== =====

Run 14's scripts are those of the commit that adds its record; it started
from the routed database of commit 9ba10d0.

Run 03b used a crossbar fit rule that was withdrawn afterwards because it
broke the latency requirement, so its slack is not a result of the design.
Its overflow is from the trial global route.

The records are:

* ``01_first_synthesis.rst``: cell counts at 16 and 12 windows and the choice of 12.
* ``02_placement_compare_fanout.rst``: the event bit fanout in the compare.
* ``03_placement_crossbar.rst``: the crossbar decision, and a faster fit rule that was withdrawn.
* ``04_outline_exact_fit.rst``: the outline for 46% and the exact fit back on the path.
* ``05_match_buffer_flags.rst``: registered match buffer flags; placed slack within budget.
* ``06_map_column.rst``: trial global routes, the window table under the match core and wider middle channels.
* ``07_first_pass.rst``: scan chains, clock trees and global routing of the frozen RTL.
* ``08_first_route.rst``: clock trees without the port buffer detour, global and detailed routing.
* ``09_spread_match_core.rst``: placement density 0.50, free channels and tighter met1 and met2 at global routing; detailed routing to 0 violations, the final database and GDS, the first whole sign-off run in both modes, and trials for the next run.
* ``10_second_pass.rst``: the second pass to GDS with run 09's fixes, one antenna round, the clock root's cells kept at their sizes, the entry_hit array on the rtl check's random runs, and the unrepeated clk_core root wire that the sign-off run found.
* ``11_clock_tap.rst``: the clock trunk to a central tap with matched trees, the packed seed queue array, detailed routing with diodes against the global routes only, the floorplan trial with a wider middle channel, run 10's DRC, and mutant 8.
* ``12_corner_sessions.rst``: one-corner repair sessions, the wider middle channel, leaf clusters of 20, the ring branch matched in shift mode, the skew balance trial, the antenna round and ECO stage trials on run 11's database, and the agreement of the ECO stage's views with sign-off.
* ``13_second_repair.rst``: the second setup repair and five antenna iterations at global routing, shift-mode delay at the divided muxes' test inputs, the clock checks' edge correction, and the release run: ``make signoff`` and ``make handoff`` from a clean checkout.
* ``14_eco_round.rst``: the ECO stage's round on run 13's routed database (clock pins moved to nearer leaves, repair, later capture clocks), the stalled incremental route, the full route that converged with worse timing, and why the round was not taken.
* ``15_leaf_and_macro_buffers.rst``: the release flow rebuilt (it does not repeat run 13 from global routing on), leaf buffers beside far clock pins and buffers beside long SRAM pins.
* ``16_ring_buffer_and_leaf_bounds.rst``: run 15c rebuilt and its clock checks, the clk_ring input buffer, the bounded leaf step, and the release 1.1 sign-off.
* ``17_leaf_bounds.rst``: the leaf step bounded by clock transition and judged one change at a time, the router's violation count as a stage check, two antenna round trials, and the release 1.2 sign-off.
* ``18_eco_electrical.rst``: the ECO stage's electrical round on run 17's routed database (slew and clock pin repair, only the changed nets routed again), its three trials, the nets renamed apart from cells, and the release 1.3 sign-off.
* ``19_eco_sizing.rst``: setup by resizing in the electrical round (not taken), the constraints read before the tree flag in the round's sessions, run 19b with the flow as it stands, and the padded antenna diode trial.
* ``20_sram_edge_trial.rst``: the SRAM top edges 0.80 um above a routing tile line, judged at the first global route (not taken).
* ``21_clock_drop_points.rst``: the drop-point clock structure on run 17's placement, its tree stage at ss, tt and ff, and its sign-off run.
* ``22_leaf_match.rst``: the restructured match loop, the scan-input false paths and the tree's leaf elements matched, from synthesis to the release 1.4 sign-off.
* ``23_selection_mends.rst``: the selection mends and the module map's reset rule from synthesis, three shortened paths, and the release 1.5 sign-off.
* ``24_age_reference.rst``: the age reference, ring framing and match loop restructure from synthesis, utilization 48.23% at the first placement, and the release 1.6 sign-off.
* ``25_drt_antenna_round.rst``: the antenna round in the detailed router's own session (72 nets to 2), the trial round in a new session that was stopped, and the release 1.7 sign-off.
* ``26_second_antenna_round.rst``: a second antenna round in the router's session (2 nets to none) and the release 1.8 sign-off.
* ``27_jump_mends.rst``: the jump mends from synthesis (utilization 48.33% at the first placement), the electrical round trial on its routed database (not taken), and its sign-off run.
* ``28_header_places.rst``: the header places from synthesis (utilization 48.40% at the first placement), global routing at the maximum extraction rules (run 28b, trial, not taken), and its sign-off runs.
