.. ============================================================================
.. 11_clock_tap.rst
.. Clock trunk to a central tap, matched trees and the packed seed queue array
.. ============================================================================

===========================================================
Run 11: Clock trunk to a central tap and matched trees
===========================================================

Run 11 is the first run with the clock structure of the specification's
section 8 (commit eb66368): the dividers, their phase copy and the divided
clock muxes at a tap at the centre of the core, a repeated clk_core trunk
from the pin to the tap, repeated root wires for the divided trees, and
delay cells that match every tree group to clk_core. It also carries the
packed ``entry_hit`` array of ``seed_queue``, so synthesis ran again.
Eight threads, seed 1, ``ECO_ROUNDS = 0``.

Why the structure changed
=========================

In run 10 the input buffer at the pin drove the clk_core trees' roots, the
ring clock mux and both divided muxes over one unrepeated net of about
5 mm (roots near (1,350, 900) um, the ring mux at (1,696, 1,360) um), and
the dividers stood at the pin with their muxes 330 um apart. The sign-off
extraction gave 5.10 ns of slew at the roots' inputs, clk_core 8.21 ns of
insertion and every crossing 3 to 4 ns off. The divider's own output took
1.9 ns to its mux (trace of run 10's tree stage database at ss, placement
parasitics).

Clock tree stage trials
=======================

The stage was tried on run 11's first placement of the earlier netlist,
four threads each, and judged on its structure report at the slow corner
with placement parasitics. The register tree's depth is the tree
builder's own figure.

===== ================================================= ========== ============== ============ ==========
Trial Change                                            Trunk (ns) clk_core (ns)  Reg. depth   Decided
===== ================================================= ========== ============== ============ ==========
a     tree builder's own clustering, tap at the core    1.68       stopped early  6 to 7       no
      centre
b     leaf clusters of 30 within 100 um                 1.68       5.49 to 6.47   5 to 6       taken
c     leaf clusters of 40 within 150 um                 1.68       5.36 to 6.62   5 to 6       no
d     b with the tap moved to the centre of the placed  1.99       5.91 to 6.82   5 to 6       no
      sinks, 320 um east (trunk one stage longer)
leaf  b with every clk_core leaf buffer matched too     1.66       5.69 to 6.77   5 to 6       no
      (267 leaf groups, 149 delay cells)
===== ================================================= ========== ============== ============ ==========

Trial a's first version put a clkbuf_2 delay cell in front of the tree
roots, where it drove their wires and added 2.9 ns. Delay cells now stand
ahead of a root buffer or gate, whose input is their only load (0.15 to
0.16 ns each at ss). Trial d's first start showed the divider's own state
logic, left near the first tap, loading its output (2.1 ns from clock to
mux output); each divider now drives its mux alone and the rest behind a
buffer. Trials of the tree builder's options on the same placement
(``-balance_levels``, ``-distance_between_buffers`` 400 and 800 um with
branching buffers at 400 um) gave no shorter tree: the same depth with
``-balance_levels``, and up to two levels more with the distance options.
Matching each leaf buffer to the middle of clk_core's arrivals widened
the spread instead of narrowing it, since a leaf's own sinks spread over
several tenths of a nanosecond and delaying its earliest sink raises its
latest.

Clock tree stage
================

The stage (commit eb66368) put the tap at (1,403.9, 935.7) um, the centre
of the core; the centre of the placed sinks lies at (1,741.0, 902.2) um.
The trunk took one repeater over 2,293 um and the clk_half root wire one
over 1,378 um. The latency match added 5 delay cells ahead of clk_half, 9
ahead of clk_quarter and 16 ahead of ten of the thirteen clock gates, and
none ahead of clk_core. From ``4_1_cts_structure.rpt`` (ss, placement
parasitics):

================ ============================
Point            Arrival at ss
================ ============================
Tap buffer       1.662 ns
clk_half mux     2.761 ns
clk_quarter mux  2.870 ns
clk_core         5.629 to 6.606 ns (9,026 pins)
clk_half         5.975 to 6.198 ns (426 pins)
clk_quarter      5.983 to 6.313 ns (61 pins)
================ ============================

``make clock-checks`` on the stage's database (``4_cts.odb``, after
repair, placement parasitics) gave the figures below. Every crossing met
0.6 ns at every corner. clk_core's skew is set by a few early sinks near
the west edge (5.60 to 5.76 ns against a median of 6.0 to 6.3 ns in every
400 um tile).

========= ================ ================ =============== ============ ==================
Corner    clk_core (ns)    clk_core skew    crossing skew   clk_half_out clk_quarter_out
========= ================ ================ =============== ============ ==================
ss        5.338 to 6.257   0.919            -0.366 to 0.365 0.610        0.324
tt        up to 3.627      see below        -0.228 to 0.394 0.350        0.181
ff        up to 2.542      see below        -0.192 to 0.338 0.234        0.123
========= ================ ================ =============== ============ ==================

At tt and ff the script of that day counted the lockup latch at the tap
as a clk_core sink, so its skew figures there are not given; the
corrected script (commit e6ee519) runs on the final database below.

Derived against measured latency at ss:

====================== ========= ==========================
Segment                Derived   Tree stage (run 11)
====================== ========= ==========================
Pin to tap             1.7 ns    1.66 ns
Tap to divided mux     0.7 ns    1.10 to 1.21 ns (the mux drives its delay cells)
clk_core from the pin  5.0 ns    5.63 to 6.61 ns
====================== ========= ==========================

Global routing
==============

============================= ============== ==============
Figure                        Run 10         Run 11
============================= ============== ==============
Overflow before repair        97             100
Wire length                   not recorded   5,622,568 um
Setup after repair, flow      -0.981 ns      -0.325 ns (TNS -3.48)
Hold at ff, flow              -0.774 ns      -0.864 ns
Diodes against the routes     none           1,867 (658 of 801 violations left at a 20% margin, 70 nets at none)
============================= ============== ==============

The overflowed edges lie in the middle channel between the SRAM rows (y
800 to 1,000 um, 46 of 63 reported tiles) and in the match core above the
window table (x 2,200 to 2,600, y 400 to 600 um, 19 tiles).

The flow's hold figure at ff is not sign-off's. With both corners loaded,
OpenSTA gives clk_half the slow corner's source latency at the fast corner
(2.761 ns against 1.034 ns with the fast corner alone). On the global
routing database the worst hold at ff, a scan input into a clk_half port
register, reads -0.889 ns with both corners and +0.154 ns with the fast
corner alone (placement parasitics, ``report_checks -path_delay min``).

Detailed routing, antennas and the final database
=================================================

Detailed routing ended with 0 violations after 11 iterations in 2 h 0 min
on eight threads, beside the floorplan trial below and the ECO and
hand-off trials. The stage took no antenna round (``ANTENNA_ROUNDS = 0``):
with the diodes put in against the global routes alone, 156 nets (167
pins) break the antenna rule on the routed wires, against 32 after run
10's post-route round and 544 before it. The new routing check found no
open net among 67,218 after the antenna stage and again in the final
database, and the ECO stage passed the database on (``ECO_ROUNDS = 0``).
The final design area is 2,598,667 um2 (50.4% of the core).

Floorplan trial
===============

The overflow lies in the middle channel, so a variant (``fp_wide``) moved
the SRAM rows out to about 200 um from the south and north core edges,
keeping each top edge's offset from the 6.9 um tile grid, which widens
the middle channel from 204 to 619 um. It was placed, given its trees and
globally routed with run 11's scripts and netlist on four threads, beside
run 11's detailed routing. The floorplan check passed on it.

================================== ================ ================
Figure                             Run 11           fp_wide
================================== ================ ================
Placed setup, ideal clocks         -0.201 ns        -0.011 ns
clk_core in the tree stage, ss     5.63 to 6.61 ns  4.63 to 5.94 ns
Centre of the sinks                (1,741, 902) um  (1,492, 888) um
Global routing overflow            100              43
Global routing wire length         5,622,568 um     5,236,071 um
Repair buffers at global routing   213              118
Setup after repair, flow           -0.325 ns        -0.371 ns
Setup TNS after repair, flow       -3.48 ns         -6.85 ns
================================== ================ ================

The variant halves the overflow, takes 6.9% less wire and half the repair
buffers, and brings the sinks towards the tap, so that clk_core's tree
comes out about 1 ns shorter. Its setup after repair is 46 ps worse, with
a larger TNS, on window_compare paths. It is taken for the next run
(commit after this record); run 11's own database keeps the earlier
floorplan.

Sign-off
========

Two sign-off runs ran side by side on the final database and GDS: every
check but drc with ``--record``, and drc alone. Passed: lock, design, size,
bench, structure, coverage, crossings, equiv, grid, placement, macros,
gatesim, mutants, corners, power, exceptions, constrained, sdc, rtl (now
without any retimed entry) and ir. The routing check found nothing but
the rows that run 10's pending list still held for net324, and the
parasitics check likewise: both pass on the design. LVS matched the layout to the database, and its only failing item was likewise run 10's row for net324. The run read the pending list as it stood at its start, so those stale rows made its verdict FAIL; the list is rewritten for run 11. Power was 140.6 mW and the static drop 0.46% (8.24 mV).

The drc check on run 11's GDS (commit e6ee519) ran alone with its own
output folder and passed after 59 minutes: the kit's deck (236 rules) found
no marker, no shape of the database was missing from the GDS, and no cell
differed. The SRAM macros were checked as black boxes, and density was not
checked.

================================ ======================= =======================
Item                             Run 10                  Run 11
================================ ======================= =======================
Setup, func, ss                  -1.546 ns (181 ep.)     -1.011 ns (111 ep.)
Hold, func, worst corner         -1.421 ns at ss         -0.023 ns at ff (3 ep.)
Output hold, shift, ss           -4.424 ns (scan_out[7]) -1.061 ns (ring_out_data[1])
Slew pins over, func, ss         309 (5.10 ns)           430 (3.01 ns, hold buffers)
Clock pin slew at tt             635.7 ps, 9 pins        394.7 ps, 403 pins
Port skew, shift, ss             6.62 ns                 2.34 ns
Antenna nets                     32 (one round)          156 (no round)
Opens                            1 (net324)              0
================================ ======================= =======================

The worst setup path is now a data path of the compare
(``u_window_compare`` ``has_odd`` to ``match_count[5]``), not a crossing.
The worst hold misses are one scan path inside the window loader by 9 and
23 ps. The slew and capacitance misses are hold buffers (``hold11225``,
``hold12868``) that the global routing stage put on long wires against
the hold misses its two-corner session gives the divided clocks, and the
window table's ``dout1[12]``.

The project's checks on the final database and netlist with the sign-off
parasitics: four-state, scan flush (8 chains, 9,766 flops, longest 1,221,
18 lockup latches), scan-select and utilization (46.41% at the first
placement, 50.40% final) passed, and each ``-bad`` case failed as it must.
The clock checks passed every item at ff and missed at tt only clk_core's
insertion (3.76 ns) and skew (0.77 ns). At ss they missed:

============================ ============= =======
Item                         Run 11        Limit
============================ ============= =======
clk_core insertion           6.62 ns       3.5
clk_half, clk_quarter        5.45, 6.11 ns 4.0
clk_core skew                1.36 ns       0.6
clk_core to clk_half skew    -0.674 ns     0.6
clk_half to clk_core skew    +0.606 ns     0.6
clk_half_out                 0.521 ns      0.5
============================ ============= =======

The crossing report failed at ss on the same two skews, with every slack
positive (setup +1.445 ns, hold +1.522 ns), and passed at ff (worst skew
-0.299 ns, hold +0.369 ns).

Run 10's DRC
============

The drc check on run 10's GDS (commit 6b787ba) ran alone with its own
output folder, on two threads, and ended after 57 minutes. The kit's deck
found 10 markers and nothing else: ``m3.6`` (minimum met3 area) 5 times
and ``m4.4a`` (minimum met4 area) 5 times, all at the ends of net324's
broken wire, the open that the antenna round made (below).

Net324
======

In run 10 the wire of net324, the clk_quarter trunk under the
``clock_trunk`` rule, was whole after detailed routing and open after the
antenna round. The round's router read the routed wire back at the default
width and rerouted it largely on met1 and met2, which left it in two
pieces at 0 violations. The antenna stage now takes the wires of every net
under a rule off before each round, and the antenna and finish stages run
a check that every signal net's wire joins all of its pins
(``flow/scripts/route_checks.tcl``). The check found net324 open on run
10's final database and stops the stage on such a net; its failing case is
``tests/cases/route_open_pin.tcl``. Run 11 took no round, and the check
found no open.

Equivalence of the seed queues
==============================

The rtl check had held the seed queues' ``entry_hit`` array on its random
runs. With ``read_slang --no-implicit-memories`` the earlier trial netlist
failed on 6 outputs and 24 registers. All of them trace back to one
naming effect: the option flattens every unpacked array with element 0 at
the top bits, and the 1-bit ``slot_stale`` array of the seed loader then
paired each flop with its mirror element. The stale flag's path
(``bank_stale``, ``event_stale``, slot bit 9) and the merged uplink
registers behind it (``up_data[28..30]``, ``[60]``, ``[61]``, ``[63]``)
followed. Renaming only those 16 flops in that netlist made the check
pass. Run 11 declares ``entry_hit`` packed instead, which synthesis keeps
as registers under the RTL's names, and the rtl check passed on run 11's
netlist without any retimed entry. A yosys proof showed the packed and
the unpacked seed queue equal (594 of 594 points).

Mutant 8
========

Mutant 8 of the sign-off command's draw (``window_loader.sv:79``,
``fill_valid`` never reset) survives every run. The testbench already has
the test that the finding asks for: the fifth reset of ``reset_core``
(``reset_in_window_load``) asserts the core reset while window bank 0 is
loading and sends a ring access in the first ring cycle after the release.
A simulation of the mutant with every output of the block traced on every
clk_core and clk_ring cycle showed ``fill_valid`` at 1 in the mutant and 0
in the design at the reset, and identical outputs in all twelve runs, with
zeros and with ones as the starting state. The reasons, from the RTL:

* The two designs differ only from the assertion of the internal core
  reset to the next clk_core edge. The reset synchronizer holds the reset
  for at least two edges after the pin releases, so that edge falls inside
  the reset, where ``fill_valid`` takes ``issued_valid``, which the reset
  has cleared.
* At that edge only window 0 of bank 0 can take a different value, since
  ``load_bank`` and ``fill_index`` are already cleared and ``fill_last``
  keeps ``desc_release`` at 0.
* No output sees that window before it is written again: its match is
  gated by ``bank_enable[0][0]``, which the reset clears and which rises
  only when an event with a window starts loading into bank 0, and that
  load writes window 0 first. A lane reads hits of an event only once
  ``bank_valid`` and ``bank_seq`` show it.

So the mutant is equivalent to the design, and no test can kill it. The
command's own proof of it stops at its CPU limit (``proof8.log`` empty),
which is why it stands as a survivor. The mutants check passes with 29 of
30 caught, above its bar, and the design and the draw are unchanged.

Not done in this run
====================

* No round of antenna repair or timing ECO ran on the routed database
  (``ANTENNA_ROUNDS = 0``, ``ECO_ROUNDS = 0``).
* ``make signoff`` and ``make handoff`` did not run as single targets: the
  stages, the sign-off runs and the project's checks ran one by one.
  ``make handoff`` ran on a copy of run 10's final database only.
* The flow still repairs with both corners in one session. The global
  routing stage's hold buffers, put in against misses that only that
  session sees, are the worst slew and capacitance pins of the sign-off
  run.
* In shift mode the ring registers take scan_clk over the ring branch from
  the tap without a delay match, 2.3 ns ahead of the other port registers
  at ss.
* Leaf clusters of 30 sinks raised the clock pin slew at tt above 150 ps on
  403 pins.
