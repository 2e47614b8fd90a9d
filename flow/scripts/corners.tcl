# ============================================================================
# corners.tcl
# One-corner sessions and their timing reports
# ============================================================================

# With both corners loaded in one session, the divided clocks took the other
# corner's source latency: on run 10's final database the slow corner read
# -3.281 ns of setup in one session with both, and -1.546 ns alone, which
# is sign-off's figure. From the clock tree stage on, each session loads
# one corner (CORNERS), and hold at the fast corner is repaired in a session
# of its own.

# Runs a flow script in an OpenROAD session of its own, with the given
# environment settings, and stops the stage if it fails
proc run_session {script settings} {
    set saved [dict create]
    dict for {name value} $settings {
        if {[info exists ::env($name)]} {
            dict set saved $name $::env($name)
        }
        set ::env($name) $value
    }
    set failed [catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        [file join $::env(FLOW_SCRIPTS) $script] >@ stdout 2>@ stderr} message]
    dict for {name value} $settings {
        if {[dict exists $saved $name]} {
            set ::env($name) [dict get $saved $name]
        } else {
            unset ::env($name)
        }
    }
    if {$failed} {
        error "$script session failed: $message"
    }
}

# Setup and hold figures of the loaded corners, check_setup findings and the
# worst paths. Returns the findings.
proc report_corner_timing {stage} {
    set figures {}
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        set wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        lappend figures \
            [format "%-34s %10.3f ns" "setup WNS, $corner corner" [expr {min($wns, 0.0)}]] \
            [format "%-34s %10.3f ns" "setup TNS, $corner corner" \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]] \
            [format "%-34s %10.3f ns" "worst setup slack, $corner corner" $wns] \
            [format "%-34s %10.3f ns" "worst hold slack, $corner corner" \
                [sta::time_sta_ui [sta::worst_slack_scene $scene min]]] \
            [format "%-34s %10.3f ns" "hold TNS, $corner corner" \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
    lappend figures \
        [format "%-34s %10d" "slew violations" [sta::max_slew_violation_count]] \
        [format "%-34s %10d" "capacitance violations" [sta::max_capacitance_violation_count]]

    set findings [sta::check_timing_cmd 1 1 1 1 1 1 1]
    set unconstrained 0
    foreach finding $findings {
        if {[string match "*unconstrained endpoints*" [lindex $finding 0]]} {
            set unconstrained [expr {[llength $finding] - 1}]
        }
    }
    set summary [list [format "%-34s %s" "stage" $stage] {*}$figures \
        [format "%-34s %10d" "unconstrained endpoints" $unconstrained] \
        [format "%-34s %10d" "check_setup findings" [llength $findings]]]

    set report [file join $::env(REPORTS_DIR) ${stage}_timing.rpt]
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

    foreach corner $::env(CORNERS) {
        report_checks -scenes $corner -path_delay max -group_path_count 1 -format full_clock_expanded \
            -fields {fanout capacitance slew} -digits 3 >> $report
        report_checks -scenes $corner -path_delay min -group_path_count 1 -format end -digits 3 >> $report
        report_checks -scenes $corner -path_delay max -group_path_count 20 -format end -digits 3 >> $report
        report_checks -scenes $corner -path_delay min -group_path_count 20 -format end -digits 3 >> $report
    }
    return $findings
}

# Clock latency and skew of every clock at the loaded corners
proc report_corner_latencies {stage} {
    set report [file join $::env(REPORTS_DIR) ${stage}.rpt]
    file delete $report
    foreach corner $::env(CORNERS) {
        report_clock_latency -scenes $corner -digits 3 >> $report
        report_clock_skew -setup -scenes $corner -digits 3 >> $report
    }
    puts "clock latencies in $report"
}
