.. ============================================================================
.. 18_eco_electrical.rst
.. Electrical round of the ECO stage on the routed database
.. ============================================================================

=====================================================================
Run 18: electrical round of the ECO stage
=====================================================================

Run 18 took run 17's routed database (``5_route.odb``, ``build/`` of its
own, a copy of run 17's stage results) and ran the flow again from the
ECO stage, eight threads a stage. Every stage before it kept its stamp.
The ECO stage now ends in an electrical round that repairs on the routed
database and routes only what it changed. Three trials of the round ran
on further copies of run 17's routed database before the stage was
written; they are listed below with the figures that decided them.

Cause
=====

Run 17's sign-off read 70 slew pins over 0.75 ns at ss and two clock pins
over 150 ps at tt. Probes of run 17's final database:

* 69 of the 70 slew pins are on ``g_lane[1].u_hit_interleaver/net6579``:
  the long-wire buffer ``wire6586`` (buf_16, at x 132.9, y 552.2 um)
  drives one register, ``write_data[19]`` of the lane 1 interleaver at
  x 1,073.2, y 198.6 um, beside the lane 1 hit buffer SRAM that it
  writes, and 61 diodes. The net's detailed wire carries 0.234 pF and
  the register's pin sees 0.914 ns. The ECO stage's own extraction of
  the routed database (maximum rules) reads the same 0.914 ns as
  sign-off's; the placement estimates and global routes had kept the net
  within the limit, so no earlier repair saw it.
* The two clock pins are the run enable synchronizer's flops
  (``u_clock_reset/u_run_sync/stage[0]`` and ``[1]``). They hang on
  ``clkbuf_6_55__f_clk_core_regs``, a clkbuf_16 of the tree's sixth level
  that also drives four leaf buffers and a dummy load; every pin of that
  net reads 0.150 ns at tt. The kit's nominal extraction rules give
  0.1501 ns there, as sign-off does.

A further finding: the scan enable tile buffers and their nets share
names (``scan_enable_tile_N``), and the SPEF that the ECO stage writes
then maps both to one name. Reading it back took the nets' internal nodes
for pins of the cells (STA-1652), so in the ECO stage's views of runs 12
to 17 those 132 nets had no or partial parasitics. Sign-off was not
affected, since the finish stage renames such nets before the final
database is written.

Changes
=======

``flow/scripts/eco_electrical.tcl`` (new), ``flow/scripts/net_names.tcl``
(new), ``flow/scripts/eco.tcl``, ``flow/scripts/eco_extract.tcl``,
``flow/config.mk`` (``ECO_ELECTRICAL``, ``ECO_CLOCK_PIN_SLEW``,
``ECO_WIRE_LENGTH``, ``ECO_SLEW_MARGIN``, ``ECO_DRIVER_BUFFER``):

* The ECO stage renames nets apart from cells before it extracts, and in
  each of its timing sessions, as the finish stage does.
* With no timing round (``ECO_ROUNDS = 0``) and ``ECO_ELECTRICAL = 1``,
  the stage runs the electrical round after its views of the routed
  database:

  - a session at tt extracts the routed wires with the nominal rules and
    lists the clock pins over ``ECO_CLOCK_PIN_SLEW`` (0.140 ns); a leaf
    driver below the largest tree buffer takes the next size, and a pin
    whose driver is the largest already moves a level down, to the leaf
    net of the nearest tree buffer on its net that drives clock pins alone;
  - a session at ss reads the routed parasitics only to list the nets
    over their slew, capacitance or fanout limit, holds every other
    signal net (dont_touch), and repairs on placement estimates with a
    margin of 20% and a longest wire of 500 um; a listed net that the
    repair leaves as it was gets its driver's largest size of the same
    kind, or a buf_8 beside the driver;
  - the new and resized cells are legalized with every other cell locked;
    the wires of the changed nets and of the 19 clock trunk nets under
    the non-default rule come off, and the router routes them on the
    routed block. The stage stops on any router violation, on an open,
    and on more antenna nets than the routed database had.

Trials
======

Each trial ran on a copy of run 17's routed database. "Sign-off" is the
sign-off command's timing groups (with antenna and routing for run 18)
on the trial's database after the finish stage.

===== ============================================== ======================== ============================================
Trial Round                                          Router                   Result
===== ============================================== ======================== ============================================
a     repair_design on the routed parasitics; changed 0 violations, 460 s      sign-off: 66 slew pins, worst 1.086 ns, on the
      nets and trunk nets routed again                                         two new nets: the repair, with no estimate of
                                                                               the nets that it creates (EST-0027), split
                                                                               net6579 beside its driver (buf_8, 0.79 ns on
                                                                               the far part) and gave another net a
                                                                               clkbuf_1 (1.09 ns); setup -0.479 ns; not taken
b     as a, trunk wires kept                          400, then 341, 749 after stopped: the router reads a kept trunk wire
                                                      a restart on a pin with  at the default width
                                                      no access point
c     as a, with repair_antennas on the routed wires  2,330 to 341, then three stopped after 35 min: the diodes (154 on
      before routing                                  restarts on lane 1 hit   52 nets) left reset pins of the lane 1 hit
                                                      buffer reset pins        buffer registers without access points
                                                      without access points
18a   placement estimates, other nets held            0 violations             sign-off: 7 slew pins, worst 0.771 ns, on two
      (first run of the stage)                                                 nets that the estimates pass (a scan flop's
                                                                               output, map_wdata[0], and a lockup latch's);
                                                                               clock pins met; setup -0.465 ns; not taken
18    as 18a, with the stronger driver and the clock  860 to 0 in 7 iterations sign-off: slew, capacitance and clock pin
      pin moves (the stage as committed)              on 33 nets, 362 s        slew met; setup -0.459 ns; 51 antenna nets
===== ============================================== ======================== ============================================

The clock pins met in trials a and 18a as well, before any clock pin was
moved: routing the trunk again lowered the sixth level net's transition
just under 150 ps. Run 18 moves the four pins over 0.140 ns, so the
figure no longer rests on that.

Results
=======

Run 18's ECO stage took 811 s. Its round changed five cells: two
long-wire buffers that split net6579, a buffer on a control register
net, a buf_8 beside the driver of ``map_wdata[0]`` and the lockup latch
``scan_lockup_6`` resized from dlxtn_1 to dlxtn_4. Four clock pins moved
a level down: the run enable synchronizer's two flops to
``clknet_leaf_458_clk_core_regs`` and two interleaver registers (0.147 ns
at tt) to ``clknet_leaf_13_clk_core_regs``. Design area 2,593,258 um2
(50%).

========================================= =============== ===============
Figure (stage views, one corner a          Routed (run 17) After the round
session, sign-off's extraction rules)
========================================= =============== ===============
Setup WNS, ss                              -0.450 ns       -0.459 ns
Setup TNS, ss                              -3.081 ns       -4.033 ns
Hold WNS, ff                               +0.057 ns       +0.025 ns
Slew pins over, ss                         70              0
Capacitance pins over, ss                  0               0
Antenna nets                               52              51
========================================= =============== ===============

The sign-off command on run 18's final database read the same setup
(-0.45858 ns, 39 endpoints, -4.033 ns in all) and hold (+0.024828 ns) as
the stage's views, to the picosecond (tolerance 10 ps). The worst path
starts at the same register as run 17's (``u_window_compare``'s
``g_lane[0].current_event``) and ends at ``match_count[10]``. The round
routes the clock trunk again, and the trunk came out later at ss: the
latest clk_core sink from 6.010 to 6.050 ns, the exported clocks 0.035
to 0.08 ns later (timing view). The round did not measure how much of the
setup change that explains.

Release 1.3
===========

Release 1.3 is commit b969c66, tagged ``v1.3``: run 18's flow (commit
8880f51) with the hand-off views written from run 18's final database
and the pending rows of its stage figures. ``make signoff
SIGNOFF_ARGS=--record RELEASE_RUN='run 18'`` ran once from a clean
checkout of b969c66 in an empty environment, with ``build/`` linked to
run 18's stage results, so that no flow stage ran again; the target took
31 min.

The sign-off command's verdict was SIGNOFF OPEN: 27 checks passed and
slack and antenna stayed open on their pending rows. Lock, frozen,
levels, faults and record had nothing to judge.

=============================== ===========================================================
Check                           Release 1.3 (run 18)
=============================== ===========================================================
slack                           setup -0.45858 ns at ss in func mode, 39 of 25,208
                                endpoints, -4.033 ns in all (open); hold +0.024828 ns;
                                shift mode met at every corner
electrical                      passed: no slew, capacitance or fanout miss at any corner
                                (run 17: 70 slew pins, worst 0.915 ns)
clocks                          passed: no clock pin over 150 ps at tt (run 17: 2 pins,
                                150.13 ps)
antenna                         51 nets (open; run 17: 52)
drc, lvs, routing               passed: 236 KLayout rules with no marker, LVS clean, 0
                                router violations, opens and shorts
ir, power                       0.42% (7.64 mV on VSS, 7.63 mV on VDD); 144.8 mW
rebuilt                         the committed LEF and Liberty equal the hand-off's
=============================== ===========================================================

The project's checks in the same target: the clock checks failed at ss
and passed at tt and ff (clk_core 5.125 to 6.050 ns, skew 0.925 ns;
clk_half up to 5.408 ns; clk_quarter up to 5.944 ns; crossings clk_half
to clk_core +0.689 ns and clk_core to clk_quarter +0.899 ns, the latter
from the lockup latch ``scan_lockup_17``); the crossing report gave the
same two crossings at ss and passed at ff; the timing views read back
within 0.003 ns at every corner; the four-state simulations, the scan
flush (eight chains of 1,220 or 1,221 flops), the scan select check and
every failing case behaved as they must. ``make signoff`` therefore ended
with an error, as it did for release 1.2.

Not done
========

* The round repairs no setup or hold, and no antenna: trial c's diodes
  stopped the router, and the timing round of run 14 rerouted the whole
  block and came out worse.
* The check that the electrical report was read whole (the timer counts
  violations and none was parsed) was not seen to fail on a bad input in
  this run; ``make eco-report-bad`` (``tests/cases/electrical_report_reformatted.tcl``,
  in ``make ci``), added after run 20, shows it failing on the timer's
  lines without their "(VIOLATED)" mark, and reading them with it.
* The round's placement and routing code repeats that of the timing
  round (``ECO_ROUNDS = 1``) in ``eco.tcl`` rather than sharing it.
