.. ============================================================================
.. integration.rst
.. Integration datasheet of the roi_preselector hard macro
.. ============================================================================

=======================================
ROI Hit Preselector: Integration
=======================================

1 Design
========

``roi_preselector`` is the region-of-interest hit preselector of the pixel
track-trigger readout concentrator. It takes eight hit streams on its west
edge, event windows from the trigger interface on its south edge and
register accesses from the register ring on its north edge, and sends the
selected hits up a 64-bit link on its east edge. It is delivered as a hard
macro in sky130hd, implemented for 75 MHz at the slow corner (ss, 1.60 V,
100 C), with seven SRAM macros inside. The ports and registers are defined
in the interface document and the design behind them in the specification.

Figures marked (run 28) were measured on implementation run 28, the
layout of the RTL with the header places, and in the sign-off run on its
final database. Run 28 is not a release (section 7.2). The
hand-off views were written from that database with the parasitics that
sign-off extracted from it. The outline, pins and power grid below are
those of the release.

1.1 Outline
-----------

The outline was frozen at RTL freeze and is held by the specification's
limits. Its figures are listed below.

================= ==================================================================
Item              Value
================= ==================================================================
Die               2,808 x 1,872 um (3:2), 5,256,576 um2
Origin            die's south-west corner at (0, 0), LEF class BLOCK
Core              set at 10.12, 10.88 to 2,797.88, 1,860.48 um, snapped to whole sites and rows
Obstructions      the wells, li1 and met1 to met5, each over the whole die
Signal routing    met1 to met4
Power grid        met1 rails, met4 and met5 straps, supply pins on met5 only
SRAM macros       seven, 1.710 mm2 in all
================= ==================================================================

Every layer of the abstract is obstructed over the whole die, so no chip
wiring, supply straps included, may cross the block. Chip routing reaches
the signal pins at the die edge, and the chip grid meets the block's met5
straps at the west and east edges (section 3).

1.2 Hand-off views
------------------

The hand-off holds the views in the next table. Each was read back by the
tool that uses it when it was written.

==================================== =================================================================
File                                 Content
==================================== =================================================================
``roi_preselector.gds``              routed layout, merged with the SRAM layouts
``roi_preselector.lef``              abstract with outline, pins and obstructions
``roi_preselector_*.lib``            timing model of the slow, typical and fast corners (section 8)
``roi_preselector_*.spef``           sign-off parasitics of the slow, typical and fast corners
``roi_preselector.v``                final netlist
``roi_preselector_pg.v``             final netlist with supply pins
``roi_preselector_synth.v``          synthesized netlist
``func.sdc``, ``shift.sdc``          constraints of the functional and shift modes
``crossings_*.rpt``                  crossing report of the slow and fast corners (section 6.2)
``timing_view.rst``                  timing view (section 6.1)
==================================== =================================================================

2 Pins
======

Every signal pin lies on the die edge of its interface. West and east pins
are met3 shapes of 2.0 x 0.3 um, and south and north pins met2 shapes of
0.28 x 2.0 um, all on the routing track grid. The table below is generated
from the hand-off abstract (run 28). Positions are pin centres in um from
the die's south-west corner, y on the west and east edges and x on the
south and north edges. Count is the number of pins, and for VDD and VSS the
number of feed pins on that edge.

.. include:: pin_map.rst

The order of the pins along each edge is given in the next table.

================= ==== ==========================================================================
Interface         Edge Order and pitch
================= ==== ==========================================================================
Hit streams       W    stream 0 to 7 from south to north, each in its own eighth of the core
                       height, ``hit_valid[s]`` and then bits 16s to 16s+15 northwards at
                       4.08 um, ``clk_half_out`` at mid height
Clock and reset   S    ``clk_core`` and ``rst_core_n`` at the south-west corner
Scan and test     S    ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[7]``, ``scan_out[0]``
                       to ``[7]`` after the clock and reset, all at a nominal 10 um
Seeds and windows S    ``seed_valid``, ``seed_ready``, ``seed_data[0]`` to ``[31]`` at 9.2 um,
                       under the window table
Uplink            E    ``up_data[0]`` to ``[31]``, ``clk_quarter_out``, ``up_valid``,
                       ``up_data[32]`` to ``[63]`` northwards at 4.08 um, around mid height
Register ring     N    ``clk_ring``, ``rst_ring_n``, ``ring_in_valid``, ``ring_in_data``,
                       ``ring_out_valid``, ``ring_out_data`` eastwards at 9.2 um, above
                       module map copy B
Supplies          W, E ends of the met5 straps (section 3)
================= ==== ==========================================================================

The seed port carries both the event start words and the window words of
the trigger interface (interface document, section 4).

3 Power
=======

3.1 Grid
--------

The block has one supply pair, VDD and VSS. Its grid is listed below.

===== ================================= ========== ========== ===========
Layer Shapes                            Width (um) Pitch (um) Offset (um)
===== ================================= ========== ========== ===========
met1  rails along every cell row        0.48       cell row
met4  vertical straps                   1.60       27.14      13.57
met5  horizontal straps, die edge to    1.60       27.20      13.60
      die edge
===== ================================= ========== ========== ===========

The met5 straps cross every SRAM and connect to the macro's own met4 supply
rings (``vccd1``, ``vssd1``) at both macro edges.

3.2 Feed points
---------------

There are 68 VDD and 68 VSS straps. VDD straps are centred at y = 38.08 +
27.2 k um and VSS straps at y = 24.48 + 27.2 k um, for k = 0 to 67. Each
strap carries a feed pin on its last 3 um at both die edges (x from 0 to
3 um and from 2,805 to 2,808 um), which gives 136 feed pins per net. The
grid is fed there and nowhere else. The IR analysis below takes an ideal
supply at every one of the 136 pins of each net, so its figure holds only
when the chip grid joins every strap at both ends.

3.3 Power and IR drop
---------------------

Sign-off measured the figures in the next table in the functional mode at
the typical corner (tt, 1.80 V, 25 C), on the activity of the testbench's
sustained workload run simulated on the final netlist at the sign-off
period.

==================== ==================== =====
Figure               Run 28               Limit
==================== ==================== =====
Power                156.7 mW
Power of the SRAMs   81.4 mW
Static drop on VDD   0.43% (7.80 mV)      3%
Static drop on VSS   0.43% (7.82 mV)      3%
==================== ==================== =====

Each SRAM is taken at the power of its typical Liberty view plus 8 mW, as
the specification's limits require, so the SRAMs' 81.4 mW holds 56.0 mW of
allowance and 25.4 mW from Liberty (run 28). Power and drop are therefore
estimates. Glitch power is left out, because the activity comes from a
simulation without cell delays. The worst drop on both nets lies at the
hit buffer SRAM of lane 1, at (1,274.77, 420.78) um (run 28). The drop of
the chip grid up to the feed pins adds to the block's own.

4 Clocks and resets
===================

4.1 Clocks
----------

The clock pins are listed in the next table.

=================== === ===================== ==================================================
Pin                 Dir Frequency             Function
=================== === ===================== ==================================================
``clk_core``        in  75 MHz (13.333 ns)    core clock, and scan_clk at 25 MHz in shift mode
``clk_half_out``    out 37.5 MHz (26.667 ns)  clk_half, clk_core divided by 2, to the
                                              deserializers
``clk_quarter_out`` out 18.75 MHz (53.333 ns) clk_quarter, clk_core divided by 4, to the
                                              serializer
``clk_ring``        in  10 MHz (100 ns)       register ring clock, asynchronous to clk_core
=================== === ===================== ==================================================

Both divided clocks rise on a rising edge of clk_core, and every rising
edge of clk_quarter is also one of clk_half (interface document, section
2.1). The dividers are clocked from the clk_core trunk, clk_half's at the
west edge and clk_quarter's beside the uplink registers, and each exported
clock leaves from the leaf of its own tree that lies nearest to its port
(specification, section 8.1). In shift
mode both exported pins carry scan_clk, and clk_ring is not used.

The latency of each exported clock from the rising edge of clk_core at its
pin to the rising edge at the exported pin is given below, from early to
late, with the derates of the functional constraints (run 28). The timing
view in section 6.1 gives both edges.

=================== ============== ============== ==============
Clock               Slow (ns)      Typical (ns)   Fast (ns)
=================== ============== ============== ==============
``clk_half_out``    3.165 to 3.500 1.726 to 1.908 1.156 to 1.278
``clk_quarter_out`` 3.472 to 3.840 1.903 to 2.104 1.273 to 1.407
=================== ============== ============== ==============

The clock checks on the final database with the sign-off parasitics gave
the figures listed below (run 28). Latencies run from the clock's input pin
to its sinks, SRAM clock pins included, and from ``clk_core`` for the
divided clocks.

========================================== ============== ============== ============== ======
Figure (ns)                                Slow           Typical        Fast           Target
========================================== ============== ============== ============== ======
clk_core latency                           2.890 to 3.552 1.623 to 2.007 1.100 to 1.343 3.5
clk_half latency                           3.264 to 3.420 1.773 to 1.867 1.187 to 1.253 4.0
clk_quarter latency                        3.663 to 3.732 2.005 to 2.048 1.339 to 1.370 4.0
clk_ring latency                           1.871 to 2.135 1.007 to 1.171 0.665 to 0.774
clk_core skew                              0.662          0.384          0.244          0.6
``clk_half_out`` against port registers    0.165          0.093          0.063          0.5
``clk_quarter_out`` against port registers 0.092          0.052          0.036          0.5
========================================== ============== ============== ============== ======

4.2 Resets
----------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in every domain they serve. Each must be asserted
while both clk_core and clk_ring run. The effect of each reset alone is
summarized below. The interface document (sections 2.2 and 7.4) and the
specification (sections 4.3 and 4.4) give the rules in full.

============== ======================================= =========================================
Reset          While asserted                          After release
============== ======================================= =========================================
``rst_core_n`` clears the clk_core, clk_half and       the exported clocks restart two to three
               clk_quarter logic, the window table     core cycles after release, rising
               descriptors, the rings' pointers and    together. Each decoder discards hit
               the registers. ``seed_ready`` is low    words until its stream's first crossing
               and hit words are discarded. The        header. The seed queues leave reset two
               exported clocks finish their            core cycles after the rest of the core
               clk_quarter period and are held low.    domain. The first ring packet is served
                                                       normally.
``rst_ring_n`` clears the ring node. Ring bytes are    ring bytes are taken and forwarded again
               neither taken nor forwarded.            two clk_ring cycles after release. A run
                                                       of packets under way at release is
                                                       dropped up to its first idle cycle. The
                                                       first packet after an idle cycle is
                                                       served normally.
============== ======================================= =========================================

A reset of either side loses at most the ring access in flight, and never
creates or repeats one. Windows and module map entries live in SRAM, so no
reset clears them, and the module map must be written after power-up.

5 Scan
======

The block has a functional mode (``func``) and a scan shift mode
(``shift``), set by the test ports as listed below.

============= ==== ===== =====================================================================
Port          func shift Function
============= ==== ===== =====================================================================
``test_mode`` 0    1     the clock muxes pass clk_core, and each reset synchronizer follows
                         its reset pin
``scan_en``   0    1     every scan flop takes its scan input and every clock gate is open
``scan_in``        data  chain inputs
``scan_out``  0    data  chain outputs, held low by ``test_mode`` in the functional mode
============= ==== ===== =====================================================================

In shift mode the tester drives scan_clk on ``clk_core`` at 25 MHz (40 ns),
with the dividers bypassed, so one clock reaches every flop. It drives
``scan_in`` within 16 ns of the shift edge and samples ``scan_out`` 16 ns
before the next one. It holds ``rst_core_n`` and ``rst_ring_n`` inactive
and ``clk_ring`` low while the chains shift.

Eight chains run from ``scan_in[c]`` to ``scan_out[c]``, stitched by
placement (specification, section 4.5). The scan flush simulation of the
final netlist shifted a pattern through every chain, each in exactly as
many cycles as it has flops. Their lengths are given below (run 28).

===== ===== ===== ===== ===== ===== ===== ===== =====
Chain 0     1     2     3     4     5     6     7
===== ===== ===== ===== ===== ===== ===== ===== =====
Flops 1,340 1,340 1,340 1,340 1,340 1,340 1,340 1,341
===== ===== ===== ===== ===== ===== ===== ===== =====

The hand-off netlist holds 10,721 scan flops and 18 lockup latches
(sky130_fd_sc_hd__dlxtn) where a chain passes from one clock tree to the
next (run 28).

6 Interface timing
==================

6.1 Timing view
---------------

The port budgets that the block is timed against are given in the
interface document, section 1. The timing view below is generated from the
routed block of run 28 for the owners of the deserializers, the serializer,
the trigger interface and the register ring.

.. include:: timing_view.rst

6.2 Crossings between clk_core and the divided clocks
-----------------------------------------------------

The crossing report (``crossings_slow.rpt``, ``crossings_fast.rpt``, in the
hand-off and, for run 28, in the doc folder) lists
every path between clk_core and a divided clock with its launch and capture
latency, skew and setup and hold slack, at the slow and the fast corner.
Latencies are taken midway between the setup and the hold path, and skew is
the capture latency less the launch latency. The totals by clock pair are
given below, with the worst slack and skew of each pair in ns (run 28).

=========== =========== ===== ========= ========== ========= ========= ========== ========= =========
Launch      Capture     Paths Endpoints Slow setup Slow hold Slow skew Fast setup Fast hold Fast skew
=========== =========== ===== ========= ========== ========= ========= ========== ========= =========
clk_core    clk_half    291   291       +3.680     +0.865    +0.242    +5.105     +0.293    -0.098
clk_core    clk_quarter 61    61        +8.952     +1.203    +0.527    +10.889    +0.367    +0.159
clk_half    clk_core    232   216       +9.097     +1.011    -0.404    +11.750    +0.211    -0.114
clk_quarter clk_core    0     0
=========== =========== ===== ========= ========== ========= ========= ========== ========= =========

Every path has positive setup and hold slack at both corners, and every
path meets the skew target of 0.6 ns at both ends. The worst skew is
+0.527 ns at the slow corner and +0.159 ns at the fast corner, both from
clk_core to clk_quarter (run 28). The steps of the scan chains
from a lockup latch into the scan input of a flop on another clock carry
data in shift mode only and are false paths of the functional constraints,
so the report does not list them. Paths that start at an input port or lie under a path delay bound
have no skew.

7 Estimates and open items
==========================

7.1 Estimates
-------------

The kit's SRAM macros have Liberty views at the typical corner only (tt,
1.80 V, 25 C). The flow and sign-off use them at the slow and fast corners
as well, and the constraints of both modes derate the SRAM arcs by 10%
(0.90 early, 1.10 late) where every other cell and net takes 5%. Every
timing figure that rests on an SRAM arc is therefore an estimate, and so
are power and IR drop (section 3.3). The SRAM views also limit the slew
at address and write mask pins to 0.04 ns, which no cell of the library
meets, so the constraints hold those pins to the design limit of 0.750 ns.
DRC checked the SRAMs as black boxes, and density was not checked (run 28).

7.2 Open items
--------------

The block is not signed off. The sign-off run on the final database of
run 28 left the items below open, and they stand in the sign-off
configuration's pending list with their figures. Release 1.8 (run 26, the
RTL before the jump mends) met setup to -0.206 ns, recovery, slew, and
clk_core insertion and skew. Crossing skew, clock slew, capacitance and
the antenna rules are met, and the project's clock checks pass at tt and
ff.

=================== ============================================================== ======== ======
Item                Figure (run 28)                                                Limit    Status
=================== ============================================================== ======== ======
Setup, func mode    -0.414 ns at ss on 24 of 28,017 endpoints (TNS -1.62 ns), at   0        open
                    the end of lane 2's match loop
Recovery, func mode -0.234 ns at ss on 28 of 3,525 reset endpoints (-5.28 ns in    0        open
                    all), core reset release to seed and window loader registers
Slew, ss            3 pins over in lane 1's hit buffer, worst 0.783 ns, in both    0.75 ns  open
                    modes
clk_core, ss        insertion 3.552 ns, skew 0.662 ns (project clock checks)       3.5, 0.6 open
=================== ============================================================== ======== ======

The worst setup path lies inside the clk_core domain and runs from lane
2's coordinate (``g_lane[2].u_coordinate/tok_phi[3]``) through the match
loop to ``u_window_compare/g_lane[2].head_front[13]``, whose clock pin
stands 0.583 ns earlier in the tree than the launch flop's. The recovery
misses follow the release of the core reset from its clk_core
synchronizer over 13.08 ns of delay cell and repeaters, so at the slow
corner those registers are not timed to leave reset in the same core
cycle as the others. Hold in the functional mode is met at every corner,
the worst at +0.077 ns at ff, and shift mode meets setup and hold at every
corner.

The first global route left 20 overflow markers, and the last incremental
route of the global routing stage 4, on the top edges of the hit buffer
SRAMs of lanes 0 and 1. Detailed routing ended with no violation.

8 Timing model
==============

The Liberty model of each corner holds one cell, written from the routed
block with the sign-off parasitics by the hand-off flow. What it carries,
and what is left to the parent design, is listed below.

============================== ======================================================================
Item                           In the model
============================== ======================================================================
Input checks                   setup and hold of every data input against clk_core, clk_ring or the
                               exported clock of its budget
Output delays                  clock to output of every output, latest delay only, with each table
                               anchored at the pin capacitance plus the 20 fF of the constraints
Exported clocks                outputs with an arc from the rising edge of clk_core whose delay is
                               their latency, and Liberty generated clocks dividing clk_core by 2
                               (``clk_half_out``) and 4 (``clk_quarter_out``)
``test_mode``, ``scan_en``     no arcs, since the functional constraints hold both at 0
clk_core and clk_ring trees    tree latency for reports only, which no check uses
Supplies                       VDD and VSS as supply pins with their voltage
Not carried                    derates, clock uncertainty and pessimism removal, which the parent
                               applies, port drivers, the shift mode, and power
============================== ======================================================================

The exported clocks are generated clocks of the model, but OpenSTA does not
read Liberty generated clocks. A parent timed in OpenSTA therefore defines
both clocks on the instance's pins, as the timing view shows. Hold at an
output is judged on the earliest change in the timing view, because the
model carries the latest delay only.

The functional constraints drive every input with sky130_fd_sc_hd__buf_4.
The hand-off flow removes ``set_driving_cell`` from them before it writes
the model, because the timer adds a driver's delay into the port's arrival
and the driver of ``clk_core`` would then enter every arc, while a parent
puts its own drivers in front of the pins.

Each model is read back into OpenSTA under a parent design that carries the
block's port delays and loads, and compared with the routed block at
nominal delays on 32 figures: both exported clock latencies, early and late,
and the setup and hold slack of 14 ports across the interfaces. The
tolerance is 0.050 ns. The largest difference was +0.002 ns at the slow
corner, +0.001 ns at the typical and +0.001 ns at the fast corner (run 28).
