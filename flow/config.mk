# ============================================================================
# config.mk
# Flow settings of roi_preselector by stage
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR   ?= $(PROJECT_DIR)/build
RTL_DIR     ?= $(PROJECT_DIR)/rtl
VIEWS_DIR   ?= $(BUILD_DIR)/views

# ============================================================================
# Design and machine
# ============================================================================

export DESIGN_NAME      = roi_preselector
export DESIGN_NICKNAME  = roi_preselector
export PLATFORM         = sky130hd
export NUM_CORES        = 8
export FLOW_SCRIPTS     = $(PROJECT_DIR)/flow/scripts
export FLOW_SDC_FILE    = $(PROJECT_DIR)/constraints/func.sdc

# ============================================================================
# Views
# ============================================================================

# The SRAMs have typical views only. Both corners read run-time copies that
# lack the 0.04 ns input slew limit and carry antenna gate area on inputs.
SRAM_MACROS            = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_DIR               = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SC_LIB_DIR             = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS  = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# ============================================================================
# Synthesis
# ============================================================================

export VERILOG_FILES          = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE               = $(FLOW_SDC_FILE)
# Hierarchical synthesis keeps equal registers of the four lanes apart, so
# no merged flop drives logic across the die. The area script of ABC with no
# adder map gave 1.46 times the cells of the speed script, above the cell
# ceiling, so the speed script maps with the platform's adders.
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 13333

# ============================================================================
# Floorplan
# ============================================================================

# The die is 2,808 x 1,872 um (3:2). Cells and macros took 2.381 mm2 at
# the first placement of the 12-window netlist, so a core of 5.156 mm2 gives
# 46.2%. The core keeps a margin of about 10 um and snaps to whole sites and
# rows.
export DIE_AREA        = 0 0 2808 1872
export CORE_AREA       = 10.12 10.88 2797.88 1860.48
# A soft blockage reaches CHANNEL_MOUTH into each end of every channel of
# at most 150 um between two macros. At 500 um the two ends meet, so no
# channel holds logic: global routing of run 08 overflowed 103 tiles inside
# the 91 um channel between lane 1's buffer and map copy A.
export MACRO_HALO      = 7.0
export CHANNEL_MOUTH   = 500.0
export TAP_DISTANCE    = 14
export TIE_SEPARATION  = 5

# The floorplan check holds the first placement to 46% within 2 points.
export UTILIZATION_TARGET    = 46.0
export UTILIZATION_TOLERANCE = 2.0

export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met3

# Scan chains and their port buses, bit n of each for chain n
export SCAN_CHAIN_COUNT = 8
export SCAN_IN_PORT     = scan_in
export SCAN_OUT_PORT    = scan_out

# ============================================================================
# Placement
# ============================================================================

# The routability mode counts every tile over an SRAM as overflowed, since
# the macros block met1 to met4, and then iterates without gain. The timing
# mode repairs the whole design twice on the way (about ten minutes each at
# this size), so the placer runs on wire length and repair follows it.
# Detailed routing of run 08 (density 0.60) left its last violations in the
# match core. A trial global route of the first placement at met1 and met2
# adjustments of 0.45 and 0.35 overflowed 1,232 tiles at 0.60 (202 in the
# match core) and 875 at 0.50 (98).
export PLACE_DENSITY          = 0.50
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 0
export CELL_PAD_GLOBAL        = 1
export PORT_BUFFER            = sky130_fd_sc_hd__buf_4

export SCAN_ENABLE_TILE       = 150
export SLEW_MARGIN            = 10
export CAP_MARGIN             = 10
export CELL_PAD_DETAIL        = 0
export PLACE_REPAIR_TIMING    = 1
# Setup margin of the repairs at placement, after the clock tree and at the
# first repair of global routing. At 0.0 every endpoint of the match loop
# ended at zero to +0.05 ns at placement (runs 12 to 21), and the routed
# database then read -0.256 to -0.370 ns on the same paths with ideal clocks
# -0.212 ns (release 1.3), so the placement kept none of the wire and
# derate that routing adds. Run 22 keeps 0.10 ns.
export SETUP_SLACK_MARGIN     = 0.10
export MAX_UTILIZATION        = 70

# ============================================================================
# Scan chains and clock trees
# ============================================================================

# Chains follow 30 um bands of the placement. Lockup latches open on the low
# phase of the launching tree's clock.
export SCAN_BAND         = 30
export SCAN_LOCKUP_CELL  = sky130_fd_sc_hd__dlxtn_1
export SCAN_DIODE_CELL   = sky130_fd_sc_hd__diode_2
export SCAN_DIODE_HOP    = 100

# The clk_core trunk runs from the pin to the tap with a clkbuf_16 at most
# every 1,200 um. At the slow corner a stage takes about 0.37 ns, nearly
# all of it in the cell, so fewer and longer stages give the shorter trunk.
# Delay cells match the divided trees to clk_core within
# CLOCK_MATCH_TOLERANCE. Ahead of a root buffer each took 0.15 to 0.16 ns
# at the slow corner in run 11's trials of the stage.
export CLOCK_ROOT_CELL       = sky130_fd_sc_hd__clkbuf_16
export CLOCK_TRUNK_SPACING   = 1200
export CLOCK_DELAY_CELL      = sky130_fd_sc_hd__clkbuf_2
export CLOCK_DELAY_NS        = 0.15
export CLOCK_MATCH_TOLERANCE = 0.15
# Leaf elements below a drop point are matched to its latest pin within
# CLOCK_LEAF_MATCH_NS (flow/scripts/clock_drop.tcl, leaf elements)
export CLOCK_LEAF_MATCH_NS   = 0.15
export CLOCK_PORT_CELL   = sky130_fd_sc_hd__clkbuf_4

# CLOCK_STRUCTURE = drop: the trunk of clkinv_16 pairs runs from the pin
# buffer along the south strip, and along the west edge to the channel
# between the macro rows, then east along it and north along the west
# edge, with an inverter every CLOCK_INVERTER_SPACING at most. Drop points
# stand on the trunk every CLOCK_DROP_SPACING, for the leaf elements whose
# nearest trunk point lies within CLOCK_DROP_REACH, and one per band of
# that width further out. Each drop drives mid buffers over up to
# CLOCK_MID_FANOUT leaf elements: leaf buffers over up to CLOCK_LEAF_SINKS
# clock pins within CLOCK_LEAF_SPAN of half perimeter, one leaf buffer
# beside each SRAM clock pin, and clones of each clock gate over up to
# CLOCK_GATE_SINKS pins. Specification section 8 derives these values.
# CLOCK_STRUCTURE = tap keeps the structure of runs 11 to 18 (below).
export CLOCK_STRUCTURE        = drop
export CLOCK_TRUNK_CELL       = sky130_fd_sc_hd__clkinv_16
export CLOCK_INVERTER_SPACING = 1100
export CLOCK_TRUNK_INSET      = 30
export CLOCK_TRUNK_EAST_INSET = 100
export CLOCK_QUARTER_TAP_X    = 2600
export CLOCK_EXPRESS_X        = 2200
export CLOCK_DIVIDED_REACH    = 900
export CLOCK_DIVIDED_ELEMENTS = 24
export CLOCK_DIVIDER_TAP_CELL = sky130_fd_sc_hd__clkbuf_8
export CLOCK_CROSSING_SKEW    = 0.45
export CLOCK_DROP_CELL        = sky130_fd_sc_hd__clkbuf_16
export CLOCK_DROP_INVERTER    = sky130_fd_sc_hd__clkinv_8
export CLOCK_DROP_SPACING     = 300
export CLOCK_DROP_REACH       = 320
export CLOCK_MID_CELL         = sky130_fd_sc_hd__clkbuf_16
export CLOCK_MID_FANOUT       = 8
export CLOCK_MID_SPAN         = 300
export CLOCK_ROOT_FANOUT      = 16
export CLOCK_LEAF_CELL        = sky130_fd_sc_hd__clkbuf_16
export CLOCK_LEAF_SINKS       = 14
export CLOCK_LEAF_SPAN        = 120
export CLOCK_GATE_CELL        = sky130_fd_sc_hd__sdlclkp_4
export CLOCK_GATE_SINKS       = 10
export CLOCK_GATE_SPAN        = 70
export CLOCK_DROP_DELAY_NS    = 0.22
export CTS_ROOT_CELL     = sky130_fd_sc_hd__clkbuf_16
export CTS_BUFFERS       = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
# Leaf clusters of up to 20 sinks within 70 um. Run 11's clusters of 30
# within 100 um gave a tree one level shallower than the tree builder's own
# clustering, but its leaf buffers drove 31 to 33 pins, and 403 clock pins
# took more than 150 ps of slew at the typical corner at sign-off.
export CTS_CLUSTER_SIZE      = 20
export CTS_CLUSTER_DIAMETER  = 70
export HOLD_SLACK_MARGIN = 0.15
# Clock pins further than CLOCK_LEAF_REACH (um) from their leaf buffer get
# a leaf buffer beside them, unless that makes their register clock pins
# later by more than CLOCK_LEAF_LATE (ns, ss); SRAM read outputs whose
# loads lie further than MACRO_OUTPUT_REACH (um) get MACRO_OUTPUT_CELL
# beside the pin, and so do SRAM inputs driven from further than
# MACRO_INPUT_REACH (um) (run 15).
export CLOCK_LEAF_REACH   = 100
export CLOCK_LEAF_LATE    = 0.10
# Transition bound, in ns at the slow corner with placement parasitics, on
# the clock pins of a leaf that takes pins of another: sign-off's limit of
# 150 ps at tt is about 0.22 ns at ss on these leaves (run 16d's tree stage:
# 0.385 ns at ss for 0.257 ns at tt), and routed wires read about 5% slower
# than the placement estimate (run 16d: 271.4 against 257 ps at tt)
export CLOCK_LEAF_SLEW    = 0.20
# At a reach of 100 um, six SRAM read outputs of run 18 drove one gate 60
# to 88 um away over 42 to 75 um of met3 and broke the antenna ratio: the
# pin has no diffusion, and a flop's D input takes about 40 um of met3.
export MACRO_OUTPUT_REACH = 25
export MACRO_OUTPUT_CELL  = sky130_fd_sc_hd__buf_4
export MACRO_INPUT_REACH  = 100

# ============================================================================
# Routing
# ============================================================================

# met1 and met2 keep 45% and 35% of their tracks back. At 0.30 and 0.25
# (run 08) global routing found room in the match core that the detailed
# router did not.
export GRT_ADJUST_MET1 = 0.45
export GRT_ADJUST_MET2 = 0.35
export GRT_ADJUST_MET3 = 0.10
export GRT_ADJUST_MET4 = 0.10
export OR_SEED         = 1
# SRAM read data nets whose global route goes more than two tiles beyond
# their pins' tiles get straight guides over those tiles before detailed
# routing (macro_guides.tcl, run 24). In run 23 two of them went round
# the tile row across the SRAM's top edge, which the global router sees
# without vertical capacity: lane 1's dout1[21] took 317 um to a buffer
# 20 um away (62.07 fF at ss against 27.56) and lane 0's dout1[0] 155 um
# (30.01 fF). On straight guides run 23's routed database routed five such
# nets again in 20 to 37 um, and those two pins read 6.7 and 6.4 fF at ss
# with no capacitance miss left.
# Antenna ratio margin, in percent, of the diodes put in against the
# global routes, and the repair's iterations (run 12: 20% and one
# iteration, 60 nets left at global routing, 153 after detailed routing)
export GRT_ANTENNA_MARGIN     = 30
export GRT_ANTENNA_ITERATIONS = 5
# Setup margin of the second repair at global routing: about the loss from
# the global routing stage's end (-0.482 ns) to sign-off (-0.773 ns) in
# run 12
export GRT_SETUP_MARGIN       = 0.30
# Slew and capacitance margins, in percent, of the repair at global
# routing. At 10% (the placement's margins) run 13's stage ended with 46
# slew pins over at ss on its global routes, and sign-off read 153 on the
# detailed wires. At 20% run 21's routed database read 9 slew pins at ss up
# to 0.79 ns against 0.75 (ring interface and control register nets), so
# those wires came out at least 30% over their global-route estimates;
# run 22 repairs to 30%.
export GRT_SLEW_MARGIN        = 30
export GRT_CAP_MARGIN         = 30
# Rounds of diodes and detailed routing on the routed wires. In run 09 the
# first round inserted 2,614 diodes on 563 nets, and the router then
# stopped (DRT-1231) at a flop reset pin that had lost every access point,
# so run 09 was finished without a round (ANTENNA_ROUNDS = 0). A trial of
# that round with the pin's net unrouted first routed to 0 violations and
# left 55 nets over the ratio. Each round reruns the router's first passes
# on the whole block (that trial took 43 minutes on four threads), so run 10
# takes one round and keeps detailed routing plus antennas within about
# two hours on eight threads.
# Runs 11 and 12 take no round after detailed routing, so their antenna
# count is that of the diodes put in against the global routes
# (GRT_ANTENNA_MARGIN) alone. A trial of one round on run 11's routed
# database took 156 nets to 26 in 88 minutes on three threads, after two
# restarts at reset pins without access points (DRT-1231), and its router
# ended with 4,343 markers that it had carried over from the stopped pass
# (run 12 record).
# Run 23's 63 nets (run 22: 41) were all within the ratio at the end of
# global routing, so no margin would have given them diodes. 49 break it
# on met3, 11 on met1 and 3 on met2, most of them long nets of repair
# buffers. On 18 the detailed router added a short hop on the next layer
# up (2 to 20 um) that the guides lack, which parts the long run from its
# driver, and the others follow their guides with their layers in another
# order. A round on run 23's routed database that routed again only the 79
# nets taking diodes (108, at a margin of 10%), with the trunk and root
# wires shown to the router as special wiring, ended at 604 violations and
# the router crashed while writing the database, so the round stays off.
# Since run 25 the round runs in the detailed routing stage, in the
# router's own session (DRT_ANTENNA_ROUNDS below), and this stage takes
# none.
export ANTENNA_ROUNDS  = 0
# Antenna rounds after detailed routing in the router's own session
# (detail_route.tcl), with the ratio margin in percent of their repair.
# Run 24's detailed routing left 72 nets over the ratio (53 on met3, 14 on
# met1, 5 on met2), of which 16 lie within 10% of it and 40 more than 25%
# over it.
# In run 25 the round's repair put in 106 diodes, the router's passes on
# the changed nets took about 20 minutes on eight threads to no violation,
# and 2 nets were left over the ratio.
# Those 2 were new: the round's own router passes lengthened them. Run 26
# takes a second round, which put in 2 diodes and routed to no violation,
# and no net is left over the ratio.
export DRT_ANTENNA_ROUNDS = 2
export DRT_ANTENNA_MARGIN = 10
export ROUTE_THREADS   = 8

# ============================================================================
# Timing ECO on the routed database
# ============================================================================

# The ECO stage extracts the routed wires with the kit's maximum rules for
# the slow corner and its minimum rules for the fast one, as sign-off does,
# and repairs each corner in a session of its own with a margin on each
# side. ECO_ROUNDS = 0 reports both corners' views of the routed database
# and passes it on to the electrical round below, or unchanged without
# it; the electrical round runs only with no timing round. With one round
# the slow session first moves
# clock pins that lie far from their leaf buffer or see a slow edge
# (ECO_CLOCK_REACH in um, ECO_CLOCK_SLEW in ns at the slow corner), and
# after repair gives the registers that still miss setup a later clock;
# the block is then routed again from its global routes. Run 14 took that
# round on run 13's routed database, and it came out worse than the
# database that it started from (setup -1.977 ns at ss against -0.395,
# 118 antenna nets against 91; run 14 record), so the flow stays without
# a round. An antenna round would route on the routed block, which stalled
# in run 14's trials, so ECO_ANTENNA_ROUNDS is 0.
export ECO_ROUNDS         = 0
export ECO_SETUP_MARGIN   = 0.10
export ECO_HOLD_MARGIN    = 0.10
export ECO_ANTENNA_ROUNDS = 0
export ECO_CLOCK_REACH    = 250
export ECO_CLOCK_SLEW     = 0.22

# The electrical round (eco_electrical.tcl) repairs the slew, capacitance
# and fanout misses that the routed wires show at the slow corner, on
# placement estimates with a margin (ECO_SLEW_MARGIN, percent) and a
# longest wire (ECO_WIRE_LENGTH, um), gives clock leaves whose pins read
# over ECO_CLOCK_PIN_SLEW (ns) at tt the next larger tree buffer, or
# moves such a pin a level down where its driver is the largest, and
# routes only the nets that changed, with the clock trunk nets (run 18). A
# missing net that the estimates pass gets its driver's largest size or a
# buffer (ECO_DRIVER_BUFFER) beside its driver.
# In run 21 the round repaired 5 nets and routed them again with the
# drop-point structure's trunk and root nets; the router ended at 555
# violations (291 shorts, 263 spacing) and the stage stopped, so the round
# is off and the routed database passes through.
# Kept instead, run 23's trunk and root wires took 268 spacing violations
# when five SRAM read data nets were routed again on its routed database
# (run 24 trial), since the router reads them back at the default width;
# shown to it as special wiring they took 18, and the router then crashed
# while writing the database. So the round stays off until the rule nets
# can be kept through a routing pass.
export ECO_ELECTRICAL     = 0
export ECO_CLOCK_PIN_SLEW = 0.140
export ECO_WIRE_LENGTH    = 500
export ECO_SLEW_MARGIN    = 20
export ECO_DRIVER_BUFFER  = sky130_fd_sc_hd__buf_8
# With ECO_SETUP_SIZING = 1 the round first resizes cells for setup at ss
# on the routed parasitics, to ECO_SETUP_MARGIN, with no new cell. Run 19
# did so on run 17's routed database: the repair read -0.450 to -0.236 ns,
# and once its 211 nets were routed again the stage read -0.661 ns (TNS
# -9.6 ns) against run 18's -0.459 ns, so the flow resizes nothing.
export ECO_SETUP_SIZING   = 0
