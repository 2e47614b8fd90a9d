# ============================================================================
# eco.tcl
# Timing ECO on the routed and filled database
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/stage_checks.tcl
source $::env(FLOW_SCRIPTS)/route_checks.tcl
source $::env(FLOW_SCRIPTS)/net_names.tcl

set ::clock_tree_built 1

# A second pass of the router on a routed database can stop on a pin that
# has lost every access point (DRT-1231), on a net that nothing touched. In
# run 09 both the antenna round and the ECO round stopped so at the same
# flop reset pin; with the wire of that pin's net taken off, the antenna
# round's router ran again and routed clean. The pins' names are read from
# the stage's log, since the error carries only its code. One attempt can
# name several pins (two in run 12's ECO trial, of which the retry took off
# only the last, and the next attempt stopped on the other after another
# 30 minutes), so every named pin's net whose wire is still there comes off
# before the next attempt. This takes the place of load.tcl's procedure of
# the same name, which takes off only the last named pin's net, in this
# stage; the earlier stages keep that one, so that their stamps stay.
proc route_taking_off_blocked_nets {route_args log_file} {
    set block [ord::get_db_block]
    for {set retry 0} {$retry < 10} {incr retry} {
        if {![catch {detailed_route {*}$route_args} message]} {
            return $retry
        }
        if {![string match *DRT-1231* $message]} {
            error $message
        }
        set handle [open $log_file r]
        set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
        close $handle
        set taken 0
        foreach {unused pin_name} $found {
            set slash [string last / $pin_name]
            set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                error "DRT-1231 on a pin whose instance is not in the block: $pin_name"
            }
            set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
            if {$iterm eq "NULL"} {
                error "DRT-1231 on a pin that the block does not have: $pin_name"
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getWire] eq "NULL"} {
                continue
            }
            odb::dbWire_destroy [$net getWire]
            incr taken
            puts "router: $pin_name has no access point, wire of [$net getName] taken off"
        }
        if {!$taken} {
            error "DRT-1231 with no wire left to take off on the pins that the log names: $message"
        }
    }
    error "the router stopped on pins without access point 10 times"
}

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

# ============================================================================
# Clock sinks far from their leaf buffer
# ============================================================================

# The tree builder left some clock pins hundreds of microns from the buffer
# that drives them: on run 13's final database the worst clock pin slew at
# tt, 376 ps against 150 (g_lane[0].u_hit_interleaver/write_data[15]), was a
# register 600 um from its leaf buffer, and most of the other 42 pins over
# were 200 to 800 um from theirs, while another leaf of the same tree stood
# within 100 um. Such a pin also arrives late, which made the clk_half to
# clk_core crossings into the hit interleavers' write data registers miss.
# A clock pin whose slew at the slow corner exceeds ECO_CLOCK_SLEW, or that
# lies further than ECO_CLOCK_REACH from its leaf buffer, moves to the
# nearest leaf net of the same tree: same root (the first cell up the tree
# that is no buffer or inverter) with the same number of inversions, a tree
# buffer as driver whose arrival at this corner is within 0.15 ns of the
# old leaf's, within 100 um of the pin and at least 100 um nearer than the
# old one, and at most 22 pins after the move. On run 13's routed database
# the clock pins over 140 ps at tt had 0.23 to 0.58 ns at ss, and the
# others at most 0.215 ns, so ECO_CLOCK_SLEW is 0.22 ns. A register whose
# pin is over that slew, with no such leaf and with at least 2 ns of setup
# slack on each of its pins, moves next to its own leaf buffer instead.
# Returns the number of pins and registers moved.
proc clock_driver_and_parity {net} {
    set parity 0
    while {1} {
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} {
            return [list port:[get_full_name $net] $parity]
        }
        set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] name]
        if {[regexp {__(clkbuf|buf|clkdlybuf4s\d+|dlygate4sd\d+)_\d+$} $master]} {
        } elseif {[regexp {__(clkinv|inv)_\d+$} $master]} {
            set parity [expr {1 - $parity}]
        } else {
            return [list [get_full_name $driver] $parity]
        }
        set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]]
    }
}

proc inst_xy {inst} {
    lassign [[sta::sta_to_db_inst $inst] getLocation] x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Clock pins of the registers, clock gates and SRAMs
proc clock_sinks {} {
    set sinks [get_pins -quiet -hierarchical {*/CLK}]
    foreach macro_pin {clk0 clk1} {
        set sinks [concat $sinks [get_pins -quiet -hierarchical */u_macro/$macro_pin]]
    }
    return $sinks
}

# Leaf nets, the nets from which clock pins take their clock, with the
# driver, its place, the tree's root and parity, the driver's arrival at
# this corner, the pin count and whether a tree buffer drives the net
proc clock_leaves {sinks} {
    set tree_buffers $::env(CTS_BUFFERS)
    set leaves [dict create]
    foreach pin $sinks {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [dict exists $leaves [get_full_name $net]]} {
            continue
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} {
            continue
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property [get_lib_cells -of_objects $cell] name]
        dict set leaves [get_full_name $net] [dict create net $net driver [get_full_name $driver] \
            xy [inst_xy $cell] root [clock_driver_and_parity $net] \
            arrival [get_property $driver arrival_max_rise] \
            pins [llength [get_pins -of_objects $net -filter "direction==input"]] \
            tree [expr {$master in $tree_buffers}]]
    }
    return $leaves
}

proc move_far_clock_sinks {} {
    set block [ord::get_db_block]
    set reach $::env(ECO_CLOCK_REACH)
    set slew_limit $::env(ECO_CLOCK_SLEW)
    set tree_buffers $::env(CTS_BUFFERS)
    set sinks [clock_sinks]
    set leaves [clock_leaves $sinks]
    set moved_pins 0
    set moved_registers 0
    foreach pin $sinks {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || ![dict exists $leaves [get_full_name $net]]} {
            continue
        }
        set leaf [dict get $leaves [get_full_name $net]]
        set cell [get_cells -of_objects $pin]
        set iterm [sta::sta_to_db_pin $pin]
        set box [$iterm getBBox]
        set px [ord::dbu_to_microns [$box xCenter]]
        set py [ord::dbu_to_microns [$box yCenter]]
        lassign [dict get $leaf xy] dx dy
        set distance [expr {abs($dx - $px) + abs($dy - $py)}]
        set slew [get_property $pin slew_max]
        set slow [expr {[string is double -strict $slew] && $slew > $slew_limit}]
        if {$distance <= $reach && !$slow} {
            continue
        }
        set best ""
        set best_distance 1e9
        dict for {name other} $leaves {
            if {$name eq [get_full_name $net] || ![dict get $other tree] ||
                [dict get $other root] ne [dict get $leaf root] ||
                abs([dict get $other arrival] - [dict get $leaf arrival]) > 0.15 ||
                [dict get $other pins] > 21} {
                continue
            }
            lassign [dict get $other xy] ox oy
            set d [expr {abs($ox - $px) + abs($oy - $py)}]
            if {$d <= 100.0 && $d <= $distance - 100.0 && $d < $best_distance} {
                set best $name
                set best_distance $d
            }
        }
        if {$best ne ""} {
            $iterm disconnect
            $iterm connect [sta::sta_to_db_net [dict get $leaves $best net]]
            dict set leaves $best pins [expr {[dict get $leaves $best pins] + 1}]
            dict set leaves [get_full_name $net] pins [expr {[dict get $leaf pins] - 1}]
            incr moved_pins
            puts [format "eco: clock pin %s (%.3f ns) moved from %s (%.0f um) to %s (%.0f um)" \
                [get_full_name $pin] $slew [get_full_name $net] $distance $best $best_distance]
            continue
        }
        if {!$slow} {
            continue
        }
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
            # An SRAM stays where it is: a tree buffer beside its clock pin,
            # 5 um out from the macro's edge, drives the pin instead.
            set macro_box [[sta::sta_to_db_inst $cell] getBBox]
            set edge [lindex [lsort -real -index 0 [list \
                [list [expr {$py - [ord::dbu_to_microns [$macro_box yMin]]}] bottom] \
                [list [expr {[ord::dbu_to_microns [$macro_box yMax]] - $py}] top] \
                [list [expr {$px - [ord::dbu_to_microns [$macro_box xMin]]}] left] \
                [list [expr {[ord::dbu_to_microns [$macro_box xMax]] - $px}] right]]] 0 1]
            set bx $px
            set by $py
            switch $edge {
                bottom { set by [expr {[ord::dbu_to_microns [$macro_box yMin]] - 8.0}] }
                top    { set by [expr {[ord::dbu_to_microns [$macro_box yMax]] + 5.0}] }
                left   { set bx [expr {[ord::dbu_to_microns [$macro_box xMin]] - 10.0}] }
                right  { set bx [expr {[ord::dbu_to_microns [$macro_box xMax]] + 5.0}] }
            }
            set name [string map {/ _ . _ [ _ ] _} [get_full_name $pin]]
            insert_buffer -buffer_cell [lindex $tree_buffers end] -net $net -load_pins $pin \
                -location [list $bx $by] -buffer_name eco_clock_$name -net_name eco_clock_${name}_net
            incr moved_pins
            puts [format "eco: clock pin %s (%.3f ns) %.0f um from its leaf buffer gets a tree buffer at (%.1f, %.1f)" \
                [get_full_name $pin] $slew $distance $bx $by]
            continue
        }
        set slack 1e9
        foreach data_pin [get_pins -of_objects $cell] {
            set pin_slack [get_property $data_pin slack_max]
            if {[string is double -strict $pin_slack] && $pin_slack < $slack} {
                set slack $pin_slack
            }
        }
        if {$slack < 2.0} {
            puts [format "eco: clock pin %s (%.3f ns) stays %.0f um from its leaf buffer, its register has %.3f ns of setup slack" \
                [get_full_name $pin] $slew $distance $slack]
            continue
        }
        set inst [sta::sta_to_db_inst $cell]
        lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins [dict get $leaf driver]]]] getLocation] lx ly
        $inst setPlacementStatus PLACED
        $inst setLocation $lx [expr {$ly + [ord::microns_to_dbu 2.72]}]
        incr moved_registers
        puts [format "eco: register %s (%.3f ns) moved %.0f um next to its leaf buffer %s" \
            [get_full_name $cell] $slew $distance [dict get $leaf driver]]
    }
    puts "eco: $moved_pins clock pins moved to a nearer leaf or given a tree buffer, $moved_registers registers moved next to theirs"
    return [expr {$moved_pins + $moved_registers}]
}

# ============================================================================
# Capture clocks of the setup misses
# ============================================================================

# On run 13's final database the worst setup path, has_even to
# match_count[5] at -0.395 ns at ss, was captured 0.55 ns before it was
# launched: its capture register's leaf came out early in the tree, and
# the logic between crosses to the seed crossbar and back. After repair, a
# register that still misses setup at a data pin takes its clock later, as
# long as the paths that it launches keep the added delay and 0.10 ns
# more: from a leaf of the same tree within 150 um of the pin that arrives
# later by the miss and a 0.05 ns margin, and by at most 0.5 ns, with at
# most 22 pins after the move; or else through one delay cell
# (CLOCK_DELAY_CELL) beside the pin. Scan inputs (SCD, SCE) do not count:
# the flow times them at the core clock's period with scan_en free
# (load.tcl), where sign-off times them in shift mode at 40 ns, and in a
# trial of this step the clk_half divider register took a delay cell for
# such a miss. Hold at the moved pins is repaired in the fast corner's
# session, as for every other pin. Returns the number of pins whose clock
# changed.
# A delay cell between a register's clock pin and its leaf net. On run 13's
# routed database one CLOCK_DELAY_CELL there moved the capture edge by
# 0.148 to 0.162 ns at ss, so the register's launched paths need 0.30 ns
# of slack for one.
proc delay_capture_clock {pin net miss launch px py} {
    set cell [get_cells -of_objects $pin]
    set name [string map {/ _ . _ [ _ ] _ $ _} [get_full_name $cell]]
    insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -net $net -load_pins $pin \
        -location [list $px [expr {$py + 2.72}]] -buffer_name eco_skew_$name -net_name eco_skew_${name}_net
    set after_miss 1e9
    foreach data_pin [get_pins -quiet -of_objects $cell -filter "direction==input"] {
        if {[get_full_name $data_pin] eq [get_full_name $pin]} {
            continue
        }
        set pin_slack [get_property $data_pin slack_max]
        if {[string is double -strict $pin_slack] && $pin_slack < $after_miss} {
            set after_miss $pin_slack
        }
    }
    set after_launch 1e9
    foreach out_pin [get_pins -quiet -of_objects $cell -filter "direction==output"] {
        set pin_slack [get_property $out_pin slack_max]
        if {[string is double -strict $pin_slack] && $pin_slack < $after_launch} {
            set after_launch $pin_slack
        }
    }
    puts [format "eco: setup miss %.3f ns at %s, delay cell before its clock pin: %.3f ns at its data pins,\
        %.3f ns on its launched paths" $miss [get_full_name $cell] $after_miss $after_launch]
}

proc skew_setup_misses {} {
    set sinks [clock_sinks]
    set leaves [clock_leaves $sinks]
    set moved 0
    foreach pin $sinks {
        set cell [get_cells -of_objects $pin]
        set data [get_pins -quiet -of_objects $cell -filter "direction==input"]
        set miss 1e9
        foreach data_pin $data {
            if {[get_full_name $data_pin] eq [get_full_name $pin] ||
                [get_property $data_pin lib_pin_name] in {SCD SCE}} {
                continue
            }
            set pin_slack [get_property $data_pin slack_max]
            if {[string is double -strict $pin_slack] && $pin_slack < $miss} {
                set miss $pin_slack
            }
        }
        if {$miss >= 0.0} {
            continue
        }
        set launch 1e9
        foreach out_pin [get_pins -quiet -of_objects $cell -filter "direction==output"] {
            set pin_slack [get_property $out_pin slack_max]
            if {[string is double -strict $pin_slack] && $pin_slack < $launch} {
                set launch $pin_slack
            }
        }
        set need [expr {-$miss + 0.05}]
        set room [expr {min($launch - 0.10, 0.5)}]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || ![dict exists $leaves [get_full_name $net]] || $room < $need} {
            puts [format "eco: setup miss %.3f ns at %s, no skew: its launched paths keep %.3f ns" \
                $miss [get_full_name $cell] $launch]
            continue
        }
        set leaf [dict get $leaves [get_full_name $net]]
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set px [ord::dbu_to_microns [$box xCenter]]
        set py [ord::dbu_to_microns [$box yCenter]]
        set best ""
        set best_later 1e9
        dict for {name other} $leaves {
            if {$name eq [get_full_name $net] || ![dict get $other tree] ||
                [dict get $other root] ne [dict get $leaf root] || [dict get $other pins] > 21} {
                continue
            }
            set later [expr {[dict get $other arrival] - [dict get $leaf arrival]}]
            lassign [dict get $other xy] ox oy
            if {$later < $need || $later > $room ||
                abs($ox - $px) + abs($oy - $py) > 150.0} {
                continue
            }
            if {$later < $best_later} {
                set best $name
                set best_later $later
            }
        }
        if {$best eq ""} {
            if {$launch < 0.30} {
                puts [format "eco: setup miss %.3f ns at %s, no skew: no leaf within 150 um arrives %.3f to %.3f ns\
                    later, and its launched paths keep %.3f ns" $miss [get_full_name $cell] $need $room $launch]
                continue
            }
            delay_capture_clock $pin $net $miss $launch $px $py
            incr moved
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect [sta::sta_to_db_net [dict get $leaves $best net]]
        dict set leaves $best pins [expr {[dict get $leaves $best pins] + 1}]
        dict set leaves [get_full_name $net] pins [expr {[dict get $leaf pins] - 1}]
        incr moved
        puts [format "eco: setup miss %.3f ns at %s, clock from %s, %.3f ns later (launched paths keep %.3f ns)" \
            $miss [get_full_name $cell] $best $best_later $launch]
    }
    puts "eco: $moved capture clock pins take a later clock"
    return $moved
}

if {[info exists ::env(ECO_CORNER)]} {
    set corner $::env(ECO_CORNER)
    set ::env(CORNERS) $corner
    load_stage [stage_file $::env(ECO_VIEW_INPUT)]
    rename_nets_apart_from_cells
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
        move_far_clock_sinks
        repair_electrical
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp \
            -max_utilization $::env(MAX_UTILIZATION)
        if {[skew_setup_misses]} {
            repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp \
                -max_utilization $::env(MAX_UTILIZATION)
        }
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
# sign-off times them. With ECO_ELECTRICAL the electrical round
# (eco_electrical.tcl) follows; without it the database passes on with its
# nets renamed apart from cells (net_names.tcl) and otherwise unchanged.
if {$::env(ECO_ROUNDS) == 0} {
    run_view fast 5_route.odb 5_4_eco_routed before
    run_view slow 5_route.odb 5_4_eco_routed before
    if {$::env(ECO_ELECTRICAL)} {
        source $::env(FLOW_SCRIPTS)/eco_electrical.tcl
    }
    load_stage [stage_file 5_route.odb]
    rename_nets_apart_from_cells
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

# Only new, resized and moved cells move: every other placed cell is locked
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
    if {[dict get $places_before $name] eq \
        [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]} {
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

# The router, run on the routed database with only the changed nets'
# wires taken off, stalled in both of run 14's trials: from 9,957 and
# 10,100 markers in its first iteration it came down to 1,917 and 1,988 by
# the seventh, and the 57 iterations after that took seconds each and
# removed six and five more, to 1,911 and 1,983 (shorts and spacing on met1
# to met4, most of them in the middle channel). Taking off the wires of the 1,388 nets that those
# markers named and routing again began at 11,869 markers and had 1,921
# left 70% into its third iteration, where it stopped on a pin without
# access point. So every signal wire comes off, the global routes stay as
# guides, and the router routes the whole block as the detailed routing
# stage does. Its markers must all be gone.
set wires 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    if {![llength [$net getGuides]]} {
        error "net [$net getName] has a wire but no route guides"
    }
    odb::dbWire_destroy [$net getWire]
    incr wires
}
puts "eco: wires of all $wires routed signal nets taken off for the route"

set route_args [list -output_drc [file join $::env(REPORTS_DIR) 5_4_eco_drc.rpt] \
    -output_maze [file join $::env(RESULTS_DIR) maze_eco.log] \
    -or_seed $::env(OR_SEED) -drc_report_iter_step 5 -verbose 1]
set log_file [stage_log 5_4_eco]
set start [clock seconds]
check_congested_guides
route_taking_off_blocked_nets $route_args $log_file
set markers [detailed_route_num_drvs]
save_stage 5_4_eco_drt
puts "eco: detailed routing took [expr {[clock seconds] - $start}] s and left $markers markers"
if {$markers} {
    error "5_4_eco: the router left $markers markers (5_4_eco_drc.rpt)"
}

# Rerouted long nets can break antenna rules again, and the routed database
# kept the nets that the diodes put in against the global routes did not
# mend (91 in run 13). Each round repairs what the detailed wires break and
# runs the router's pin access on the whole block again (37 minutes on two
# threads in run 10's ECO trial), so there are at most ECO_ANTENNA_ROUNDS,
# and they stop once a round leaves as many violating nets as it met:
# repair puts at most about eleven diodes on a pin a round, and SRAM inputs
# with 22 stayed over the ratio in run 11's antenna trial. A round routes
# the diodes' nets on the routed block, the incremental route that stalled
# above, so run 14 takes none (ECO_ANTENNA_ROUNDS = 0).
set start [clock seconds]
set violations [check_antennas]
for {set round 0} {$round < $::env(ECO_ANTENNA_ROUNDS) && $violations > 0} {incr round} {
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
