# ============================================================================
# clock_tree.tcl
# Clock root, scan chains, clock trees and timing repair
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/stage_checks.tcl
source $::env(FLOW_SCRIPTS)/root_cells.tcl

load_stage [stage_file 3_place.odb]
set block [ord::get_db_block]
set core  [$block getCoreArea]

proc microns {value} {
    return [ord::microns_to_dbu $value]
}

proc driver_of {pin_name} {
    set net [[get_pin_db $pin_name] getNet]
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    error "no cell drives $pin_name"
}

proc get_pin_db {pin_name} {
    lassign [split $pin_name "|"] inst_name pin
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "instance $inst_name is missing"
    }
    return [$inst findITerm $pin]
}

# ============================================================================
# Clock root
# ============================================================================

set half_mux    [$block findInst u_clock_reset/u_half_mux/u_cell]
set quarter_mux [$block findInst u_clock_reset/u_quarter_mux/u_cell]
set dividers    [list [driver_of "[$half_mux getName]|A0"] [driver_of "[$quarter_mux getName]|A0"]]

# The tree builder moves a mux that drives a tree to that tree's centre, so
# the muxes and dividers are held where placement left them.
foreach inst [concat $dividers $half_mux $quarter_mux] {
    $inst setPlacementStatus FIRM
}

# Exported clock ports
# Each exported clock port gets a driver of its own, which stays off the tree
# while it is built and is hung on a leaf after, so that the tree builder
# balances only registers and macros. Placement put a port buffer in front
# of each exported clock port; left on the tree, it became the one macro
# sink of its clock, and the builder ran that clock's root to the port on
# the west or east edge and back to the registers (a detour of about 1.9 mm
# for clk_quarter).
# That buffer is removed.
set port_drivers {}
foreach port_name {clk_half_out clk_quarter_out} {
    set port     [$block findBTerm $port_name]
    set port_net [$port getNet]
    set buffer   [$port_net getFirstOutput]
    if {$buffer ne "NULL"} {
        set buffer_inst [$buffer getInst]
        if {![string match *__buf_* [[$buffer_inst getMaster] getName]]} {
            error "$port_name is driven by [$buffer_inst getName], not a port buffer"
        }
        puts "port buffer [$buffer_inst getName] of $port_name removed"
        odb::dbInst_destroy $buffer_inst
    }
    set driver   [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_PORT_CELL)] ${port_name}_driver]
    set pin_net  [odb::dbNet_create $block ${port_name}_pin]
    $port disconnect
    $port connect $pin_net
    odb::dbNet_destroy $port_net
    [$driver findITerm X] connect $pin_net
    $pin_net setSigType CLOCK
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {min(max([$pin_box xCenter], [$core xMin]), [$core xMax] - [microns 10.0])}]
    set y [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax] - [microns 10.0])}]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    dict set port_drivers $port_name $driver
}

# ============================================================================
# Scan chains
# ============================================================================

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# ============================================================================
# Clock trees
# ============================================================================

# The clock muxes take clk_core on A1 in test mode only. Left on the
# clk_core net, each A1 was a sink that the tree builder balanced against
# the whole tree behind its mux, with a chain of delay buffers (30 behind
# the ring clock mux in run 09, about 6 ns at the slow corner). The A1 pins
# are off the net while the trees are built, and are clocked from the input
# buffer at the pin after, as the dividers are.
set mux_test_pins {}
foreach mux [list $half_mux $quarter_mux [$block findInst u_clock_reset/u_ring_mux/u_cell]] {
    set pin [$mux findITerm A1]
    $pin disconnect
    lappend mux_test_pins $pin
}

set_wire_rc -clock -layer met3
clock_tree_synthesis -root_buf $::env(CTS_ROOT_CELL) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable -repair_clock_nets

# The tree builder takes a net that a clock buffer already drives as built,
# so the input buffer and a buffer behind each divided clock mux go in after
# the tree, beside their drivers at the south-west corner. The long wires
# from there to the trees' first buffers are then repeated.
proc buffer_at_driver {net_name buffer_name} {
    set block [ord::get_db_block]
    set net   [$block findNet $net_name]
    set load  NULL
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            set load $pin
        }
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        lassign [[$driver getInst] getLocation] x y
    } else {
        set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
        set x [$box xMin]
        set y [[$block getCoreArea] yMin]
    }
    insert_buffer -buffer_cell $::env(CLOCK_ROOT_CELL) -net [get_nets $net_name] \
        -buffer_name $buffer_name -net_name ${buffer_name}_out
    set buffer [[[$load getNet] getFirstOutput] getInst]
    $buffer setLocation $x [expr {$y + [ord::microns_to_dbu 5.44]}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

set root_buffer [buffer_at_driver [[[$block findBTerm clk_core] getNet] getName] clock_root]
set root_net    [[$root_buffer findITerm X] getNet]
set root_buffers [list $root_buffer \
    [buffer_at_driver [[[$half_mux findITerm X] getNet] getName] clock_half_root] \
    [buffer_at_driver [[[$quarter_mux findITerm X] getNet] getName] clock_quarter_root]]
repair_clock_nets

# The dividers are clock sources, not clk_core sinks, so they are taken off
# the tree and clocked from the input buffer at the pin, and so is the
# lockup latch that follows them on their scan chain.
foreach divider $dividers {
    set clock_pin [$divider findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $root_net
}
foreach pin $mux_test_pins {
    $pin connect $root_net
}
foreach latch $root_lockups {
    set gate_pin [$latch findITerm GATE_N]
    $gate_pin disconnect
    $gate_pin connect $root_net
}

detailed_placement
foreach buffer $root_buffers {
    $buffer setPlacementStatus FIRM
}

save_stage 4_1_cts_tree

# ============================================================================
# Exported clocks
# ============================================================================

# Nets of a tree, from its root net down through the clock and repeater
# buffers
proc tree_nets {root} {
    set nets    [list $root]
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {![$pin isInputSignal] || !([string match *__clkbuf_* $master] || [string match *__buf_* $master])} {
                continue
            }
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL" && $out ni $nets} {
                lappend nets $out
                lappend pending $out
            }
        }
    }
    return $nets
}

# Each exported clock leaves from the leaf of its own tree that is nearest to
# its port, which lies beside the port registers.
foreach {port_name mux} [list clk_half_out $half_mux clk_quarter_out $quarter_mux] {
    set port        [$block findBTerm $port_name]
    set port_box    [[lindex [$port getBPins] 0] getBBox]
    set port_buffer [dict get $port_drivers $port_name]
    set best        NULL
    set best_dist   0
    foreach net [tree_nets [[$mux findITerm X] getNet]] {
        set registers 0
        foreach pin [$net getITerms] {
            if {[[$pin getMTerm] getName] eq "CLK" && [[$pin getInst] findITerm SCD] ne "NULL"} {
                incr registers
            }
        }
        set driver [$net getFirstOutput]
        if {!$registers || $driver eq "NULL"} {
            continue
        }
        lassign [[$driver getInst] getLocation] x y
        set dist [expr {abs($x - [$port_box xCenter]) + abs($y - [$port_box yCenter])}]
        if {$best eq "NULL" || $dist < $best_dist} {
            set best      $net
            set best_dist $dist
        }
    }
    if {$best eq "NULL"} {
        error "no leaf of the $port_name tree drives registers"
    }
    set input [$port_buffer findITerm A]
    $input disconnect
    $input connect $best
    puts "exported clock $port_name from leaf [$best getName], [ord::dbu_to_microns $best_dist] um from its port"
}

detailed_placement
save_stage 4_2_cts_exported

# ============================================================================
# Timing repair with built trees
# ============================================================================

# Port budgets follow the tree, so the constraints are read again with
# propagated clocks before repair.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC_FILE)
free_scan_enable
estimate_parasitics -placement
report_clock_latencies 4_2_cts_latency

set root_masters [root_cell_masters]
repair_electrical
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp \
    -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -max_utilization $::env(MAX_UTILIZATION)
restore_root_cell_masters $root_masters
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
report_design_area
set findings [report_stage_timing 4_cts]
report_clock_latencies 4_cts_latency
save_stage 4_3_cts_repaired
check_stage 4_cts $findings
save_stage 4_cts
write_sdc -no_timestamp [stage_file 4_cts.sdc]
