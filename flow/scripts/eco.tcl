# ============================================================================
# eco.tcl
# Timing ECO on the routed and filled database
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/stage_checks.tcl
source $::env(FLOW_SCRIPTS)/route_checks.tcl

set ::clock_tree_built 1

# ============================================================================
# Timing view of one corner
# ============================================================================

# Each corner is timed in a session that loads only that corner, as sign-off
# does. With both corners loaded, the divided clocks took latencies of the
# other corner: on run 10's final database and sign-off's parasitics the
# slow corner read -3.281 ns of setup and -2.504 ns of hold with both loaded,
# and -1.546 and -1.421 ns alone, which are sign-off's figures.
# A view reads ECO_VIEW_INPUT and the corner's ECO_VIEW_SPEF, reports as
# ECO_VIEW_LABEL, and with ECO_VIEW_OUTPUT repairs and saves.
proc report_view {corner label} {
    set scene [sta::find_scene $corner]
    set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold_wns  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    set summary [list \
        [format "%-28s %s, %s corner" "view" $label $corner] \
        [format "%-28s %10.3f ns" "setup WNS" $setup_wns] \
        [format "%-28s %10.3f ns" "setup TNS" $setup_tns] \
        [format "%-28s %10.3f ns" "hold WNS" $hold_wns] \
        [format "%-28s %10.3f ns" "hold TNS" $hold_tns] \
        [format "%-28s %10d" "slew violations" [sta::max_slew_violation_count]] \
        [format "%-28s %10d" "capacitance violations" [sta::max_capacitance_violation_count]]]
    set report [file join $::env(REPORTS_DIR) 5_4_eco_${label}_$corner.rpt]
    set handle [open $report w]
    puts $handle [join $summary "\n"]
    close $handle
    foreach line $summary {
        puts "eco: $line"
    }
    report_checks -scenes $corner -path_delay max -group_path_count 5 -format end -digits 3 >> $report
    report_checks -scenes $corner -path_delay min -group_path_count 5 -format end -digits 3 >> $report
    report_clock_latency -scenes $corner -digits 3 >> $report
}

if {[info exists ::env(ECO_CORNER)]} {
    set corner $::env(ECO_CORNER)
    set ::env(CORNERS) $corner
    load_stage [stage_file $::env(ECO_VIEW_INPUT)]
    free_scan_enable
    set_input_delay {*}[at_mean_arrival clk_core] -max 0.000 [get_ports scan_en]
    read_spef -corner $corner [stage_file $::env(ECO_VIEW_SPEF)_$corner.spef]
    report_view $corner $::env(ECO_VIEW_LABEL)
    if {$::env(ECO_VIEW_OUTPUT) eq ""} {
        exit 0
    }

    # Slew, capacitance and setup are repaired at the slow corner, hold at
    # both. Nets that an earlier view changed carry no parasitics here and
    # are estimated from wire load (EST-0027). The clock root's cells keep
    # their sizes, as in the earlier stages.
    source $::env(FLOW_SCRIPTS)/root_cells.tcl
    remove_fillers
    set root_masters [root_cell_masters]
    if {$corner eq "slow"} {
        repair_electrical
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp \
            -max_utilization $::env(MAX_UTILIZATION)
    }
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
        -max_utilization $::env(MAX_UTILIZATION)
    restore_root_cell_masters $root_masters
    save_stage $::env(ECO_VIEW_OUTPUT)
    exit 0
}

# Runs this script again for one corner in a session of its own
proc run_view {corner input spef label {output ""}} {
    set ::env(ECO_CORNER)      $corner
    set ::env(ECO_VIEW_INPUT)  $input
    set ::env(ECO_VIEW_SPEF)   $spef
    set ::env(ECO_VIEW_LABEL)  $label
    set ::env(ECO_VIEW_OUTPUT) $output
    set failed [catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(ROUTE_THREADS) \
        $::env(FLOW_SCRIPTS)/eco.tcl >@ stdout 2>@ stderr} message]
    foreach name {ECO_CORNER ECO_VIEW_INPUT ECO_VIEW_SPEF ECO_VIEW_LABEL ECO_VIEW_OUTPUT} {
        unset ::env($name)
    }
    if {$failed} {
        error "eco: the $label view of the $corner corner failed: $message"
    }
}

# ============================================================================
# Views without a round
# ============================================================================

# With no rounds the stage reports both views of the routed database, as
# sign-off times them, and passes the database on unchanged.
if {$::env(ECO_ROUNDS) == 0} {
    run_view fast 5_route.odb 5_4_eco_routed before
    run_view slow 5_route.odb 5_4_eco_routed before
    load_stage [stage_file 5_route.odb]
    puts "eco: no rounds, the routed database passes on unchanged"
    save_stage 5_4_eco
    write_sdc -no_timestamp [stage_file 5_4_eco.sdc]
    exit 0
}
if {$::env(ECO_ROUNDS) != 1} {
    error "ECO_ROUNDS is $::env(ECO_ROUNDS); the stage runs 0 or 1 round"
}

# ============================================================================
# Repair
# ============================================================================

# The routed database's parasitics and antenna count come from
# eco_extract.tcl, which the stage runs first. The slow view repairs first,
# and the fast view repairs hold on its result.
set handle [open [stage_file 5_4_eco_routed_antennas.txt] r]
set line [gets $handle]
close $handle
if {![regexp {^antenna_nets (\d+)$} $line -> routed_antennas]} {
    error "no antenna count of the routed database in [stage_file 5_4_eco_routed_antennas.txt]: $line"
}

set start [clock seconds]
run_view fast 5_route.odb 5_4_eco_routed before
run_view slow 5_route.odb 5_4_eco_routed before 5_4_eco_slow
run_view fast 5_4_eco_slow.odb 5_4_eco_routed slow_repaired 5_4_eco_repaired
puts "eco: views and repair took [expr {[clock seconds] - $start}] s"

# ============================================================================
# Placement of the changed cells
# ============================================================================

load_stage [stage_file 5_4_eco_repaired.odb]
set block [ord::get_db_block]
set_thread_count $::env(ROUTE_THREADS)

# The routed database, read beside the repaired one, holds each instance's
# master and place, and each net's pins, before the repair.
set routed [odb::dbDatabase_create]
odb::read_db $routed [stage_file 5_route.odb]
set routed_block [[$routed getChip] getBlock]

proc placements {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] \
            [$inst getOrient]]
    }
    return $places
}

proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

set places_before [placements $routed_block]
set pins_before   [net_pins $routed_block]
odb::dbDatabase_destroy $routed

# Only new and resized cells move: every unchanged placed cell is locked
# around legalization and placed again after it. Tie cells stay free:
# antenna repair places its diodes without their padding, and in run 10
# four diodes abutted three conb_1 cells, which fails the padding check of
# legalization.
set start [clock seconds]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places_before $name] ||
        [[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
        continue
    }
    if {[lindex [dict get $places_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ============================================================================
# Nets to route again
# ============================================================================

# A net is routed again when its pins changed, or when one of its cells is
# new, resized or moved. The wires of nets under a non-default rule come off
# too: the router reads a routed wire back at the default width, and in
# run 10 it rerouted the clk_quarter trunk so in the antenna round and left
# it open.
set places_after [placements $block]
set pins_after   [net_pins $block]
set changed_insts {}
dict for {name place} $places_after {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
        lappend changed_insts $name
    }
}
set dirty [dict create]
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set dirty $name 1
    }
}
foreach name $changed_insts {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set dirty [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        dict set dirty [$net getName] 1
    }
}
set removed 0
dict for {name place} $places_before {
    if {![dict exists $places_after $name]} {
        incr removed
    }
}

set destroyed 0
foreach name [dict keys $dirty] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: [llength $changed_insts] cells new, resized or moved, $removed removed,\
[dict size $dirty] nets changed, wires of $destroyed taken off"

# ============================================================================
# Global routing of the changed nets
# ============================================================================

# The repair ran in other sessions, so global routing has not seen its
# changes, and incremental routing routes a marked net again only when its
# pins lie on other tiles than at the start. A cell that moves a unit and
# back marks its nets but leaves them on their tiles: 132 new nets of
# run 10's ECO trial got no guides so. Every changed cell, and one placed
# or firm cell of each changed net without one, therefore stands 20 um
# towards the core centre while incremental routing starts, and goes back
# after it. Their other nets are routed again too.
set movers [dict create]
foreach name $changed_insts {
    if {[[$block findInst $name] getPlacementStatus] in {PLACED FIRM}} {
        dict set movers $name 1
    }
}
foreach name [dict keys $dirty] {
    set candidates {}
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $movers [$inst getName]]} {
            set candidates {}
            break
        }
        if {[$inst getPlacementStatus] in {PLACED FIRM}} {
            lappend candidates [$inst getName]
        }
    }
    if {[llength $candidates]} {
        dict set movers [lindex $candidates 0] 1
    }
}

set core   [$block getCoreArea]
set offset [ord::microns_to_dbu 20.0]
set origins [dict create]
dict for {name unused} $movers {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    dict set origins $name [list $x $y [$inst getPlacementStatus]]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x < [$core xCenter] ? $x + $offset : $x - $offset}] $y
}
global_route -start_incremental
dict for {name origin} $origins {
    set inst [$block findInst $name]
    $inst setLocation {*}[lrange $origin 0 1]
    $inst setPlacementStatus [lindex $origin 2]
}
global_route -end_incremental -allow_congestion \
    -congestion_report_file [file join $::env(REPORTS_DIR) 5_4_eco_congestion.rpt]

# The router leaves a net without wire and guides unrouted and counts no
# violation.
set unrouted 0
set unguided {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net isConnectedByAbutment] ||
        [$net getITermCount] + [$net getBTermCount] < 2 || [$net getWire] ne "NULL"} {
        continue
    }
    incr unrouted
    if {![llength [$net getGuides]]} {
        lappend unguided [$net getName]
    }
}
puts "eco: [dict size $movers] cells marked their nets, $unrouted nets to route,\
[llength $unguided] of them without guides"
if {[llength $unguided]} {
    error "[llength $unguided] nets to route have no route guides: [lrange $unguided 0 9]"
}
puts "eco: placement and global routing took [expr {[clock seconds] - $start}] s"

# ============================================================================
# Routing
# ============================================================================

# The router stops (DRT-0352) at the end of pin access on a guide marked
# congested. Antenna repair marks the guides of the nets that it routes
# again through an overflowed tile unless it allows congestion: in run 10's
# ECO trial it marked 2,565. The guides are checked before each route.
proc check_congested_guides {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        foreach guide [$net getGuides] {
            if {[$guide isCongested]} {
                incr count
            }
        }
    }
    if {$count} {
        error "$count route guides are marked congested, and the router would stop on them"
    }
}

set route_args [list -output_drc [file join $::env(REPORTS_DIR) 5_4_eco_drc.rpt] \
    -output_maze [file join $::env(RESULTS_DIR) maze_eco.log] \
    -or_seed $::env(OR_SEED) -drc_report_iter_step 5 -verbose 1]
set log_file [stage_log 5_4_eco]
set start [clock seconds]
check_congested_guides
route_taking_off_blocked_nets $route_args $log_file
save_stage 5_4_eco_drt
puts "eco: detailed routing took [expr {[clock seconds] - $start}] s"

# Rerouted long nets can break antenna rules again. Each round runs the
# router's pin access on the whole block again (37 minutes on two threads
# in run 10's ECO trial), so the rounds stop once the block has no more
# violating nets than the routed database. Repair puts at most about
# eleven diodes on a pin a round, and SRAM inputs with 22 stayed over the
# ratio in run 11's antenna trial, so the rounds also stop once one leaves
# as many violations as it met.
set start [clock seconds]
set violations [check_antennas]
for {set round 0} {$round < 3 && $violations > $routed_antennas} {incr round} {
    repair_antennas -ratio_margin 30 -allow_congestion
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    check_congested_guides
    route_taking_off_blocked_nets $route_args $log_file
    set remaining [check_antennas]
    puts "eco: antenna round $round, $violations violations before and $remaining after"
    if {$remaining >= $violations} {
        break
    }
    set violations $remaining
}
set antennas [check_antennas -report_file [file join $::env(REPORTS_DIR) 5_4_eco_antennas.rpt]]
puts "eco: $antennas nets over the antenna ratio, $routed_antennas in the routed database;\
antenna rounds took [expr {[clock seconds] - $start}] s"

set opens [routing_opens [file join $::env(REPORTS_DIR) 5_4_eco_opens.rpt]]
if {[llength $opens]} {
    error "[llength $opens] nets are open after the ECO routing: [lrange $opens 0 9]"
}

# ============================================================================
# Fill and report
# ============================================================================

# The padding comes off ahead of fill, for the same diodes.
set start [clock seconds]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

report_design_area
save_stage 5_4_eco
write_sdc -no_timestamp [stage_file 5_4_eco.sdc]

# The result is extracted and timed like the routed database, one corner a
# session.
set ::env(ECO_EXTRACT_INPUT) 5_4_eco.odb
set ::env(ECO_EXTRACT_STEM)  5_4_eco
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(ROUTE_THREADS) \
    $::env(FLOW_SCRIPTS)/eco_extract.tcl >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
    run_view $corner 5_4_eco.odb 5_4_eco after
}
puts "eco: fill, extraction and views took [expr {[clock seconds] - $start}] s"

if {$antennas > $routed_antennas} {
    error "5_4_eco: $antennas nets over the antenna ratio against $routed_antennas in the routed database"
}
set findings [sta::check_timing_cmd 1 1 1 1 1 1 1]
check_stage 5_4_eco $findings
