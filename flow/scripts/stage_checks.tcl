# ============================================================================
# stage_checks.tcl
# Timing report and legality checks of a placement stage
# ============================================================================

# WNS and TNS at the slow corner, hold at both corners, check_setup
# findings and the worst path of every group. Returns the findings.
proc report_stage_timing {stage} {
    set report [file join $::env(REPORTS_DIR) ${stage}_timing.rpt]
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    set wns  [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
    set tns  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
    set slow_hold [sta::time_sta_ui [sta::worst_slack_scene $slow min]]

    set findings [sta::check_timing_cmd 1 1 1 1 1 1 1]
    set unconstrained 0
    foreach finding $findings {
        if {[string match "*unconstrained endpoints*" [lindex $finding 0]]} {
            set unconstrained [expr {[llength $finding] - 1}]
        }
    }

    set summary [list \
        [format "%-34s %s" "stage" $stage] \
        [format "%-34s %10.3f ns" "setup WNS, slow corner" [expr {min($wns, 0.0)}]] \
        [format "%-34s %10.3f ns" "setup TNS, slow corner" $tns] \
        [format "%-34s %10.3f ns" "worst setup slack, slow corner" $wns] \
        [format "%-34s %10.3f ns" "worst hold slack, fast corner" $hold] \
        [format "%-34s %10.3f ns" "worst hold slack, slow corner" $slow_hold] \
        [format "%-34s %10d" "unconstrained endpoints" $unconstrained] \
        [format "%-34s %10d" "check_setup findings" [llength $findings]]]
    set file [open $report w]
    puts $file [join $summary "\n"]
    puts $file ""
    foreach finding $findings {
        puts $file [lindex $finding 0]
        foreach object [lrange $finding 1 20] {
            puts $file "  $object"
        }
    }
    close $file
    puts [join $summary "\n"]

    report_checks -scenes slow -path_delay max -group_path_count 1 -format full_clock_expanded \
        -fields {fanout capacitance slew} -digits 3 >> $report
    report_checks -scenes fast -path_delay min -group_path_count 1 -format end -digits 3 >> $report
    report_checks -scenes slow -path_delay max -group_path_count 20 -format end -digits 3 >> $report
    return $findings
}

# Every macro fixed, inside the core, on the manufacturing grid, in an
# allowed orientation and clear of the others
proc macro_problems {} {
    set block    [ord::get_db_block]
    set core     [$block getCoreArea]
    set grid     [[ord::get_db_tech] getManufacturingGrid]
    set problems {}
    set boxes    {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box  [$inst getBBox]
        lassign [$inst getOrigin] x y
        if {![$inst isFixed]} {
            lappend problems "macro $name is not fixed"
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            lappend problems "macro $name has orientation [$inst getOrient]"
        }
        if {$x % $grid || $y % $grid} {
            lappend problems "macro $name lies off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "macro $name leaves the core"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend problems "macro $name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $problems
}

# Every supply pin of every instance on a supply net of its own kind
proc supply_problems {} {
    set problems {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pin [$inst getITerms] {
            set kind [[$pin getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                lappend problems "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a $kind net"
            }
        }
    }
    return $problems
}

# Stops the stage on any finding, after listing them all
proc check_stage {stage findings} {
    set problems {}
    foreach finding $findings {
        lappend problems "timing: [lindex $finding 0] [lrange $finding 1 5]"
    }
    lappend problems {*}[macro_problems]
    set supply [supply_problems]
    lappend problems {*}[lrange $supply 0 20]
    if {[llength $supply] > 20} {
        lappend problems "... [llength $supply] supply pins in all"
    }
    foreach problem $problems {
        puts "STAGE CHECK: $problem"
    }
    if {[llength $problems]} {
        error "$stage: [llength $problems] stage check failures"
    }
    puts "$stage: stage checks passed"
}

# Clock latency and skew of every clock at both corners
proc report_clock_latencies {stage} {
    set report [file join $::env(REPORTS_DIR) ${stage}.rpt]
    file delete $report
    foreach scene {slow fast} {
        report_clock_latency -scenes $scene -digits 3 >> $report
        report_clock_skew -setup -scenes $scene -digits 3 >> $report
    }
    puts "clock latencies in $report"
}
