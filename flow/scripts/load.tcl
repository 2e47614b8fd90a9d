# ============================================================================
# load.tcl
# Views, database and constraints for a flow stage
# ============================================================================

proc stage_file {name} {
    return [file join $::env(RESULTS_DIR) $name]
}

proc read_views {} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach library $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $library
        }
    }
}

# Every object query in the SDC must match, so that a renamed register or
# port stops the stage instead of dropping a constraint.
proc read_constraints {sdc_file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::loose_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "constraint query matches nothing: QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc_file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::loose_$query ::$query
    }
    if {$failed} {
        error $message
    }
}

proc set_layers {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {![llength [[ord::get_db_block] getTrackGrids]]} {
        return
    }
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc load_stage {database} {
    read_views
    read_db $database
    read_constraints $::env(FLOW_SDC_FILE)
    set_layers
    set_dont_use $::env(DONT_USE_CELLS)
}

# Once the chains are stitched, the flow times the shift paths in the
# functional mode with scan_en free, so that hold is repaired on them too,
# and gives scan_en the budget of the other south edge inputs. Sign-off
# holds scan_en at 0 in func and at 1 in shift.
# scan_en is left free in the flow so that repair sees the shift paths'
# hold. Its setup paths are not repaired here: the functional mode holds
# scan_en at 0 by case analysis (constraints/func.sdc), and shift mode times
# it against scan_clk at 40 ns (constraints/shift.sdc), which sign-off
# checks. In run 10's first tree stage, repair spent its setup effort on
# 3,412 scan-enable endpoints at -4.25 ns, behind a 6.7 ns budget that
# holds in no sign-off mode.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set core_outside [at_mean_arrival clk_core]
    set_input_delay {*}$core_outside -max 6.700 [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0.000 [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}

proc save_stage {name} {
    write_db [stage_file $name.odb]
    puts "saved [stage_file $name.odb]"
}

# The functional constraints hold test_mode at 0, and repair leaves a net
# that case analysis holds constant alone, so the test_mode net to the reset
# synchronizers and clock muxes kept a 3.56 ns slew in run 09 (sign-off,
# ss). Slew, capacitance and fanout are repaired with that case lifted.
proc repair_electrical {} {
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    set_case_analysis 0 [get_ports test_mode]
}

# The log of a stage: the one that the flow's run target writes, or
# STAGE_LOG where a trial names another
proc stage_log {stem} {
    if {[info exists ::env(STAGE_LOG)] && $::env(STAGE_LOG) ne ""} {
        return $::env(STAGE_LOG)
    }
    return [file join $::env(LOG_DIR) $stem.log]
}

# A second pass of the router on a routed database can stop on a pin that
# has lost every access point (DRT-1231), on a net that nothing touched. In
# run 09 both the antenna round and the ECO round stopped so at the same
# flop reset pin; with the wire of that pin's net taken off, the antenna
# round's router ran again and routed clean. The pin's name is read from
# the stage's log, since the error carries only its code.
proc route_taking_off_blocked_nets {route_args log_file} {
    set block [ord::get_db_block]
    for {set retry 0} {$retry < 20} {incr retry} {
        if {![catch {detailed_route {*}$route_args} message]} {
            return $retry
        }
        if {![string match *DRT-1231* $message]} {
            error $message
        }
        set handle [open $log_file r]
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
        close $handle
        set pin_name [lindex $pins end]
        set slash [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        if {$pin_name eq "" || $inst eq "NULL"} {
            error "DRT-1231 on a pin that the log does not name: $message"
        }
        set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            error "DRT-1231 at $pin_name, whose net has no wire to take off"
        }
        odb::dbWire_destroy [$net getWire]
        puts "router: $pin_name has no access point, wire of [$net getName] taken off"
    }
    error "the router stopped on pins without access point 20 times"
}
