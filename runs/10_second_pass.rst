.. ============================================================================
.. 10_second_pass.rst
.. Second pass to GDS with the fixes found on run 09
.. ============================================================================

===================================================
Run 10: Second pass to GDS with run 09's fixes
===================================================

The frozen RTL (commit 4c2948b) and run 09's netlist (the synthesis stage
did not rerun), placed and routed again from the floorplan with the
commits made on run 09's findings: the scan_out gates (28e2025), the
clock muxes' test-mode inputs off the trees (0ac2f94), repair with
test_mode's case analysis lifted (706e7aa), antenna rounds that unroute a
blocked pin's net (3834b2b, ``ANTENNA_ROUNDS = 3``), routed databases saved
before extraction (eb6a044), and the three commits of this run below.
Eight threads, seed 1, ``ECO_ROUNDS = 0``.

Two restarts of the clock tree stage
====================================

The first start (commit f9a86fc) stopped at the end of the clock tree
stage. Repair had sized the clk_quarter divider flop, which the stage
holds FIRM at the south-west corner, from sdfxtp_1 up to sdfxtp_4, and
the legality check after detailed placement failed on it
(``DPL-0033``, padding check on ``u_clock_reset/quarter_q``). Run 09's
tree stage database holds the same sdfxtp_4; there the larger cell
happened to fit. The same stage started its setup repair at -4.254 ns on
3,412 endpoints, all scan enable pins behind the flow's 6.7 ns budget for
scan_en, which no sign-off mode uses: the functional mode holds scan_en
at 0 by case analysis, and shift mode times it at 40 ns.

Commit f3df4ea made the clock root's cells do-not-touch and stopped the
flow's setup repair on scan_en paths (hold repair stays). The second start
stopped in the same stage: with the divider do-not-touch, repair_design
could not buffer the scan chain net into it (``RSZ-3006``). Commit b017089
replaced the flag by ``flow/scripts/root_cells.tcl``, which notes the
masters of the two dividers, three clock muxes and three root buffers
before repair in the tree and global routing stages and puts them back
before detailed placement. The third start ran through.

Clock tree stage
================

The chains are 1,220 to 1,228 elements long with 17 lockup latches, as in
run 09. The tree builder inserted 32 delay buffers (run 09: 104, 69 of
them at the clock muxes' test-mode inputs). Repair after the tree
inserted 550 buffers for 376 slew and 55 capacitance violations, took
setup from -1.232 ns (210 endpoints) to -0.080 ns, and inserted 1,197
hold buffers (run 09: 1,977). root_cells.tcl put the clk_quarter divider
back from sdfxtp_4 to sdfxtp_1.

.. code-block:: text

   Design area 2602904 um^2 50% utilization.
   setup WNS, slow corner                 -0.071 ns   (TNS -0.160 ns; run 09: -1.825 ns)
   worst hold slack, fast corner          -0.747 ns   (both corners loaded)

Global routing
==============

.. code-block:: text

   met1            535437        178780           33.39%             1 /  0 /  2
   met2            581460        201776           34.70%             0 /  1 / 48
   met3            620138        162402           26.19%             1 /  1 / 40
   met4            394302         63929           16.21%             1 /  1 /  7
   Total          2131337        606887           28.47%             3 /  3 / 97

97 overflowed edges after the 15 extra iterations (run 09: 108). Repair
with global routing parasitics: 345 buffers and 511 resized cells for 684
slew and 33 capacitance violations; setup from -1.891 ns on 334 endpoints
to -0.598 ns (226 buffers, 406 resized, 63 buffers removed; run 09:
-2.557 to -1.615 ns); 87 hold buffers for 101 endpoints, RSZ-0064 left
some within margin. root_cells.tcl again put the clk_quarter divider back
from sdfxtp_4. The antenna check on the global routes found 575 nets.

.. code-block:: text

   Design area 2614376 um^2 51% utilization.
   setup WNS, slow corner                 -0.981 ns   (TNS -13.089 ns; run 09: -1.884, -387.652)
   worst hold slack, fast corner          -0.774 ns   (both corners loaded; run 09: +0.055)

Trials beside the run
=====================

entry_hit registers in synthesis
--------------------------------

A synthesis of the frozen RTL with ``SYNTH_SLANG_ARGS =
--no-implicit-memories`` (variant ``memfix``, 48,427 cells against 47,847)
kept each seed queue's ``entry_hit`` array as registers, named
``entry_hit[0..191]``. ``signoff run --only rtl`` on that synthesized
netlist failed: 6 outputs (``up_data[28..30]``, ``[60]``, ``[61]``,
``[63]``) and 24 registers (``u_seed_loader.slot_stale``,
``u_event_packer.event_stale``, ``bank_stale`` and others) differ from
the RTL, and 26 RTL registers have no partner. The same check on the
synthesized netlist of the flow as committed failed only on the 336
``entry_hit`` registers, as in run 09. The option was not taken.

With ``[[retimed]] registers = ["g_seed[*].u_queue.entry_hit"]`` in the
sign-off configuration, the rtl check of the committed synthesized
netlist passed, 7 of 7 items in 337 s: the array's registers and what
they feed rest on the check's random runs (20,000 cycles), as do 16
other compare points of ``u_seed_loader.slot_count``. The entry is in the
configuration from commit f3df4ea on.

ECO round on run 09's routed database
-------------------------------------

The ECO stage of commit f3df4ea (``ECO_ROUNDS = 1``, four threads, the
log named to the stage by ``STAGE_LOG``) on a copy of run 09's routed
database: setup repair from -1.749 ns on 427 endpoints, 29 hold buffers,
717 cells new, resized or moved, the wires of 1,916 nets taken off. The
router stopped at the known reset pin (DRT-1231); the stage took off
``net7437``'s wire and routed again: 9,412, 1,859, 1,547, 123, 37, 15, 15
and 0 violations. The antenna round inside the ECO stage then found 934
antenna violations on the global routes (GRT-0012, GRT-0243 on nets that
already have diodes), and its detailed routing stopped at once with
``DRT-0352`` (input route guides are congested). So no ECO round has yet
finished; ``ECO_ROUNDS`` stays 0.

Continuous integration in an empty environment
----------------------------------------------

``.ci/run`` on a fresh clone of commit 38ef346 under ``env -i`` (only
PATH, HOME unset) stopped in synthesis: the flow's own make read no
PDK_ROOT. Commit 6b787ba exports FLOW_HOME, PDK_ROOT and PDK from the
Makefile; ``.ci/run`` on a fresh clone of it under ``env -i`` passed in
17 minutes.

Detailed routing
================

``detail_route`` at commit 6b787ba, 8 threads, seed 1: 0 violations after
13 iterations, 1 hour 55 minutes (an ECO trial on four threads and a CI
run shared the machine for its first three iterations, each about 20
minutes):

.. code-block:: text

   violations by iteration: 49112 27089 26040 6245 1930 728 288 187 129 66 10 10 0
   Total wire length = 4361224 um   (met1 1339183, met2 1419028, met3 1149333, met4 453679, met5 0)
   Total number of vias = 601057

Antennas and fill
=================

The antenna check on the routed wires found 544 nets and 671 pins over
the ratio. One round (``ANTENNA_ROUNDS = 1``): 2,720 diodes (891
violations by the global router's count, GRT-0243 on some nets), then
the router on the changed nets.
The router stopped at no pin this time and ended with 0 violations after
14 iterations (11,952 after the first). The antenna check then found 32
nets and 34 pins over the ratio, against 544 before the round.

Final database and GDS
======================

Fill, extraction with the kit's nominal rules for the stage report (after
the database was saved), the final database, DEF, netlists and the
merged GDS (no orphan cell, every LEF cell matched in the GDS). The
stage report, both corners loaded:

.. code-block:: text

   Design area 2621183 um^2 51% utilization.
   stage                              5_route
   worst setup slack, slow corner          0.576 ns
   worst hold slack, fast corner          -0.590 ns

As in run 09, these stage figures come from nominal extraction with
both corners in one session, and are not the sign-off figures below.

Sign-off run
============

``signoff run signoff/roi_preselector.toml`` on that database and GDS,
both modes, corners ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, as two
runs side by side: one with every check but drc (``--only``, ``--record``)
and one with drc alone (``--only drc --record --out build/signoff_drc``).
The first ended ``SIGNOFF FAIL`` (stale pending rows, below) in 35
minutes. Passed: lock, design, size, bench, structure, coverage,
crossings, equiv, placement, mutants (survivor 8 as before), grid,
gatesim (24 of 24), macros, corners, power (149.8 mW), constrained,
exceptions, sdc, ir (0.48%, 8.55 mV), goals, and rtl, where the
``entry_hit`` array rests on the random runs as listed under
``[[retimed]]``. Failed, with every item in ``signoff/pending``:

.. code-block:: text

   OPEN  antenna      32 nets break an antenna rule (clk_ring on met4 at the ring clock mux, SRAM address nets on met3, ...)
   FAIL  parasitics   net324 has no or partial parasitics, at every corner
   FAIL  routing      opens: net324 (clock_quarter_root X does not reach clkbuf_0_net324/A)
                      rules/Min_Area/met3: 5, rules/Min_Area/met4: 5, all on net324
   FAIL  lvs          opens: net324 is in 2 pieces, the smallest with clkbuf_0_net324/A
   FAIL  electrical   slew/func/ss_100C_1v60: 309 pins over; worst clkbuf_regs_0_clk_core/A 5.099 ns (at most 0.75)
   FAIL  clocks       slew/tt_025C_1v80: 635.74 ps, the clk_quarter reset synchronizer's clock pin; 9 pins
                      port_skew/shift/ss_100C_1v60/scan_clk: 6.6244 ns (at most 1.2); 70 of 85 port registers
   FAIL  slack        setup/func/ss_100C_1v60: -1.546 ns, scan_lockup_15/Q to u_clock_reset/u_quarter_reset/stage[1]/SCD; 181 of 25208 endpoints
                      hold/func: -1.421 ns at ss, -1.200 at tt, -0.617 at ff, g_lane[3] hit decoder dec_data[22] to the hit interleaver; 217 endpoints
                      output_hold/shift: -4.424 ns at ss, quarter_q to scan_out[7]; 8 of 83 endpoints

net324 is the clk_quarter trunk: the net from the root buffer behind the
clk_quarter mux at the south-west corner to the tree's first buffer at
(1,983, 883) um, about 2.3 mm on the double-width clock rule. Its routed
wire ends in short met3 and met4 pieces, and LVS finds it in two parts.
Both runs of the detailed router ended at 0 violations, and no
DRT-1231 retry took a wire off in run 10. Whether the wire was whole in
the detailed routing database, before the antenna round, was not checked
in this run (a copy of that database is kept for it).

The run's stale pending rows (``electrical:capacitance``,
``slack:output_setup/shift``, ``slack:hold/shift``,
``clocks:port_skew/func``, ``routing:rules/NS_Metal/met1`` and
``rtl:registers``) failed as such: those items pass in run 10, and the
rows are gone from ``signoff/pending``. The second run, drc alone, had not
ended when this record was written. Against run 09, functional setup improved from
-2.298 ns (521 endpoints) to -1.546 ns (181), shift-mode hold and output
setup pass, and the SRAM output capacitance passes. Functional hold, met
in run 09, now misses.

The cause of most new misses is one wire. With the clock muxes'
test-mode inputs off the clk_core net (0ac2f94), the tree builder grew
the clk_core register and macro trees from their own roots near the
middle of the sinks, and the input buffer at the pin drives those roots
over about 1.5 mm without a repeater: 5.10 ns of slew at ss at
``clkbuf_regs_0_clk_core/A`` and ``clkbuf_0_clk_core/A``. The clk_core
register tree now reaches 6.67 to 8.21 ns at ss (run 09: 4.40 to 5.94),
while clk_half stays at 3.27 to 3.39 ns, so every crossing between
clk_core and a divided clock is 3 to 4 ns off at ss. The repair in the
tree stage's script (``repair_clock_nets`` after the root buffers) did
not repeat that wire. The stage's timing reports, both corners in one
session and placement or global routing parasitics, showed none of it.

Project checks on the final database
====================================

Each ran on run 10's final database or netlist (a copy of
``6_final.odb`` for the clock scripts and the utilization report), the
clock scripts with the sign-off run's SPEF of each corner:

* ``make four-state``: passed on the RTL and on the final netlist (no
  unknown control output after reset, and the uplink words as expected);
  ``four-state-bad`` failed as it must.
* ``make scan-flush``: passed, 8 chains of 1,220 to 1,221 flops, 9,766
  flops and 17 lockup latches; ``scan-flush-bad`` failed as it must.
* ``make scan-select``: passed, 9,766 scan flops take SCD whenever scan_en
  is 1; ``scan-select-bad`` failed as it must.
* ``make utilization``: 46.41% at the first placement (target 46% +/- 2
  points); on the final database 66,339 logic and clock cells (854,373
  um2), 44,766 taps and 135 ties with the seven SRAMs give 50.84%; fill
  and decap are not counted.
* ``make clock-checks``: every corner stopped with an error after the
  crossing report, before the exported clocks: ``clk_half_out has 159
  port registers but 136 clock pins among the sinks``. The figures it
  printed before that:

============================= ======================= ======================= =======================
Figure, ss / tt / ff          clk_core                clk_half                clk_quarter
============================= ======================= ======================= =======================
Insertion, min-max (ns)       6.67-8.21 / 3.94-4.79 / 3.27-3.39 / 1.79-1.86 / 4.13-4.82 / 2.23-2.67 /
                              2.42-2.96               1.19-1.24               1.44-1.75
Skew in the domain (ns)       1.53 / 0.85 / 0.54      0.12 / 0.07 / 0.05      0.69 / 0.44 / 0.31
============================= ======================= ======================= =======================

Crossings, skew at both ends (launch minus capture latency), ss / ff:
clk_half to clk_core 3.66 to 4.31 / 1.34 to 1.56 ns; clk_core to clk_half
-3.96 to -3.84 / -1.44 to -1.39 ns; clk_core to clk_quarter -3.64 to -2.94
/ -1.35 to -1.03 ns; the one clk_quarter to clk_core path (the scan path
from the last lockup latch into a divider) -3.72 / -1.27 ns. clk_ring
reaches 2.19 to 2.31 ns at ss with 0.11 ns of skew.
``clock-checks-bad`` and ``utilization-bad`` failed as they must.

The project checks were started as ``make`` targets beside the sign-off
run. The first start of ``clock-checks`` and ``gds-picture`` began to
rebuild the antenna stage, because ``ANTENNA_ROUNDS`` had been committed
as 1 while the run's make held 3 in its stage stamp (the stage itself
had read 1 from the configuration, and ran one round). Those two makes
were stopped before the stage saved anything, the final database and GDS
were left as built, and the clock scripts and the utilization report ran
on a copy of the final database, the picture from the final GDS.
