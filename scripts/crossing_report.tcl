# ============================================================================
# crossing_report.tcl
# Paths between clk_core and the divided clocks
# ============================================================================

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set corner      $::env(CROSSING_CORNER)
set output_dir  [expr {[info exists ::env(CROSSING_DIR)] ? $::env(CROSSING_DIR) : "$project_dir/build/crossing_report"}]
set skew_limit  0.6
set path_limit  1000

# Any error stops the report with the verdict line, so that a missing file,
# section or line can never pass.
proc stop {message} {
    puts "CROSSING REPORT FAIL: $message"
    exit 1
}

proc need_file {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        stop "$variable is not set"
    }
    if {![file isfile $::env($variable)]} {
        stop "$variable names no file: $::env($variable)"
    }
    return [file normalize $::env($variable)]
}

#   corner    standard cell view
set cell_views {
    slow      ss_100C_1v60
    fast      ff_n40C_1v95
}
if {![dict exists $cell_views $corner]} {
    stop "corner '$corner' is none of [dict keys $cell_views]"
}
set view [dict get $cell_views $corner]

#   launch       capture      required
set crossing_clocks {
    clk_core     clk_half     1
    clk_core     clk_quarter  1
    clk_half     clk_core     1
    clk_quarter  clk_core     0
}

file mkdir $output_dir

# ============================================================================
# Timer report
# ============================================================================

# A saved timer report can be given instead of a database, to parse it
# again without timing.
if {[info exists ::env(CROSSING_TIMER_REPORT)] && $::env(CROSSING_TIMER_REPORT) ne ""} {
    set timer_file [need_file CROSSING_TIMER_REPORT]
} else {
    set odb_file   [need_file CROSSING_ODB]
    set spef_file  [need_file CROSSING_SPEF]
    set sdc_file   [expr {[info exists ::env(CROSSING_SDC)] ? $::env(CROSSING_SDC) : "$project_dir/constraints/func.sdc"}]
    set sram_dir   [expr {[info exists ::env(CROSSING_SRAM_LIB_DIR)] ? $::env(CROSSING_SRAM_LIB_DIR) : "$project_dir/build/views"}]
    set timer_file [file join $output_dir timer_$corner.rpt]

    # A tool error also ends in the verdict line.
    if {[catch {
        set_thread_count 2
        read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$view.lib
        set sram_views [lsort [glob -nocomplain $sram_dir/sky130_sram_*_TT_1p8V_25C.lib]]
        if {![llength $sram_views]} {
            stop "no SRAM timing view in $sram_dir"
        }
        foreach sram_view $sram_views {
            read_liberty $sram_view
        }
        read_db $odb_file

        # The parasitics go in ahead of the constraints, because the port
        # budgets take their reference register from the propagated
        # latencies.
        read_spef $spef_file
        set ::clock_tree_built 1
        read_sdc $sdc_file
        foreach clock [all_clocks] {
            if {![$clock is_virtual]} {
                set_propagated_clock $clock
            }
        }

        # Each search below warns that clk_core and clk_ring share no period.
        suppress_message STA 1010

        set timer [open $timer_file w]
        puts $timer "Timer report written by scripts/crossing_report.tcl"
        puts $timer "Database $odb_file"
        puts $timer "Corner $corner ($view), parasitics [file tail $spef_file], constraints [file tail $sdc_file]"
        close $timer
        foreach {launch_clock capture_clock required} $crossing_clocks {
            foreach side {max min} {
                set timer [open $timer_file a]
                puts $timer "Section $launch_clock $capture_clock $side"
                close $timer
                report_checks -from [get_clocks $launch_clock] -to [get_clocks $capture_clock] -path_delay $side \
                    -group_path_count 1000000 -endpoint_path_count $path_limit -unique_paths_to_endpoint \
                    -format full -digits 4 -no_line_splits >> $timer_file
                set timer [open $timer_file a]
                puts $timer "End of section $launch_clock $capture_clock $side"
                close $timer
            }
        }
    } message]} {
        stop $message
    }
}

# ============================================================================
# Parse
# ============================================================================

set number {(-?\d+\.\d+)}
set gap    {\s+}

# Lines of a path that carry nothing the report needs
set adjustments {
    {clock uncertainty}
    {clock reconvergence pessimism}
    {library (setup|hold|recovery|removal) time}
    {max_delay}
    {min_delay}
    {internal clock latency}
    {time (borrowed from|given to) (start|end)point}
}
set plain_lines [list \
    {^$} \
    {^\s*Delay\s+Time\s+Description$} \
    {^-+$} \
    "^\\s*$number$gap$number$gap\[\\^v\] \\S+ \\(\\S+\\)$" \
    "^\\s*$number$gap\[\\^v\] \\S+ \\(\\S+\\)$" \
    "^\\s*$number$gap$number$gap\[\\^v\] (input|output) external delay$" \
    "^\\s*$number$gap$number${gap}([join $adjustments |])$" \
    "^\\s*$number${gap}data required time$" \
]

# Sections as {{launch capture side} {paths {...} closed 0|1 empty 0|1}}
set timer [open $timer_file r]
set lines [split [read $timer] \n]
close $timer

if {![regexp {^Timer report written by scripts/crossing_report\.tcl$} [lindex $lines 0]]} {
    stop "$timer_file is no timer report of this script"
}
if {![regexp {^Database (\S+)$} [lindex $lines 1] -> odb_file]} {
    stop "$timer_file line 2 names no database"
}
if {![regexp {^Corner (\S+) \((\S+)\), (.*)$} [lindex $lines 2] -> report_corner report_view source_text]} {
    stop "$timer_file line 3 names no corner"
}
if {$report_corner ne $corner} {
    stop "$timer_file is from the $report_corner corner, not $corner"
}

set sections {}
set section  ""
set path     {}
set line_number 3
foreach line [lrange $lines 3 end] {
    incr line_number
    set where "$timer_file line $line_number"

    if {[regexp {^Section (\S+) (\S+) (max|min)$} $line -> launch_clock capture_clock side]} {
        if {$section ne ""} {
            stop "$where: section '$line' opens inside section '$section'"
        }
        set section [list $launch_clock $capture_clock $side]
        if {[dict exists $sections $section]} {
            stop "$where: section '$section' appears twice"
        }
        dict set sections $section {paths {} closed 0 empty 0}
        continue
    }
    if {[regexp {^End of section (\S+) (\S+) (max|min)$} $line -> launch_clock capture_clock side]} {
        if {[list $launch_clock $capture_clock $side] ne $section} {
            stop "$where: '$line' closes no open section"
        }
        if {[llength $path]} {
            stop "$where: the last path of section '$section' has no slack"
        }
        dict set sections $section closed 1
        set section ""
        continue
    }
    if {$section eq ""} {
        if {$line eq ""} {
            continue
        }
        stop "$where: line outside every section: $line"
    }
    lassign $section launch_clock capture_clock side

    if {$line eq "No paths found."} {
        dict set sections $section empty 1
        continue
    }
    if {[regexp {^Startpoint: (\S+) \((.*)\)$} $line -> start start_kind]} {
        if {[llength $path]} {
            stop "$where: a path starts before the last one ended"
        }
        set path [dict create start $start kind $start_kind end {} stage launch]
        continue
    }
    if {![llength $path]} {
        if {$line eq ""} {
            continue
        }
        stop "$where: line outside every path: $line"
    }
    if {[regexp {^Endpoint: (\S+) \((.*)\)$} $line -> end end_kind]} {
        dict set path end $end
        if {![regexp "clocked by $capture_clock\$" $end_kind]} {
            stop "$where: endpoint clocked by another clock than $capture_clock"
        }
        continue
    }
    if {[regexp {^Path Group: (.+)$} $line -> group]} {
        dict set path group $group
        continue
    }
    if {[regexp {^Path Type: (\S+)$} $line -> type]} {
        if {$type ne $side} {
            stop "$where: a $type path in a $side section"
        }
        continue
    }
    if {[regexp "^\\s*$number$gap$number${gap}clock (\\S+) \\((rise|fall) edge\\)\$" $line -> delay time clock edge]} {
        set stage [dict get $path stage]
        set expected [expr {$stage eq "launch" ? $launch_clock : $capture_clock}]
        if {$clock ne $expected} {
            stop "$where: $stage clock $clock, not $expected"
        }
        dict set path ${stage}_edge $time
        continue
    }
    if {[regexp "^\\s*$number$gap$number${gap}clock network delay \\((\\S+)\\)\$" $line -> delay time kind]} {
        set stage [dict get $path stage]
        if {$kind ne "propagated"} {
            stop "$where: the $stage clock is $kind, so the tree is not timed"
        }
        if {![dict exists $path ${stage}_edge]} {
            stop "$where: clock network delay without a clock edge"
        }
        dict set path $stage [expr {$time - [dict get $path ${stage}_edge]}]
        continue
    }
    if {[regexp "^\\s*$number${gap}data arrival time\$" $line]} {
        dict set path stage capture
        continue
    }
    if {[regexp "^\\s*-$number${gap}data arrival time\$" $line]} {
        continue
    }
    if {[regexp "^\\s*$number${gap}slack \\((MET|VIOLATED)\\)\$" $line -> slack]} {
        if {[dict get $path end] eq ""} {
            stop "$where: path without an endpoint"
        }
        if {![regexp "clocked by $launch_clock\$" [dict get $path kind]]} {
            stop "$where: startpoint [dict get $path start] clocked by another clock than $launch_clock"
        }

        # Only a path under a set_max_delay bound goes without clock edges.
        if {![dict exists $path group]} {
            stop "$where: path without a path group"
        }
        foreach stage {launch capture} {
            if {[dict get $path group] ne "path delay" && ![dict exists $path ${stage}_edge]} {
                stop "$where: path without a $stage clock edge"
            }
            if {[dict exists $path ${stage}_edge] && ![dict exists $path $stage]} {
                stop "$where: path without a $stage clock network delay"
            }
        }
        dict set path slack $slack
        dict unset path stage
        dict with sections $section {
            lappend paths $path
        }
        set path {}
        continue
    }
    set known 0
    foreach pattern $plain_lines {
        if {[regexp $pattern $line]} {
            set known 1
            break
        }
    }
    if {!$known} {
        stop "$where: cannot parse: $line"
    }
}
if {$section ne ""} {
    stop "$timer_file ends inside section '$section'"
}

# Every section present, closed and either listing paths or saying that it
# has none
foreach {launch_clock capture_clock required} $crossing_clocks {
    foreach side {max min} {
        set section [list $launch_clock $capture_clock $side]
        if {![dict exists $sections $section]} {
            stop "section '$section' is missing from $timer_file"
        }
        if {![dict get $sections $section closed]} {
            stop "section '$section' of $timer_file is not closed"
        }
        set count [llength [dict get $sections $section paths]]
        if {$count == 0 && ![dict get $sections $section empty]} {
            stop "section '$section' of $timer_file lists no path and does not say that it found none"
        }
        set per_endpoint {}
        foreach path [dict get $sections $section paths] {
            dict incr per_endpoint [dict get $path end]
        }
        dict for {endpoint paths} $per_endpoint {
            if {$paths >= $path_limit} {
                stop "$endpoint has $path_limit or more paths from $launch_clock, so the list may be cut"
            }
        }
    }
}

# ============================================================================
# Rows
# ============================================================================

# One row for each start and end point pair, with the worst setup and hold
# slack over its paths. Latencies are taken midway between the setup path's
# (late launch, early capture) and the hold path's (early launch, late
# capture), as the clock checks take them, so that the 5% derates do not
# widen every skew by a tenth of the insertion delay.
proc mean {values} {
    if {![llength $values]} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc figure {value {format %.3f}} {
    if {$value eq ""} {
        return -
    }
    return [format $format $value]
}

set rows {}
foreach {launch_clock capture_clock required} $crossing_clocks {
    set pairs {}
    foreach side {max min} {
        foreach path [dict get $sections [list $launch_clock $capture_clock $side] paths] {
            set key [list [dict get $path end] [dict get $path start]]
            if {![dict exists $pairs $key]} {
                dict set pairs $key [dict create kind [dict get $path kind] max {} min {} \
                    launch_max {} launch_min {} capture_max {} capture_min {}]
            }
            set slack [dict get $path slack]
            set worst [dict get $pairs $key $side]
            if {$worst eq "" || $slack < $worst} {
                dict set pairs $key $side $slack
                foreach stage {launch capture} {
                    dict set pairs $key ${stage}_$side [expr {[dict exists $path $stage] ? [dict get $path $stage] : ""}]
                }
            }
        }
    }
    if {![dict size $pairs] && $required} {
        stop "the timer found no path from $launch_clock to $capture_clock"
    }

    foreach key [lsort -index 0 [lsort -index 1 [dict keys $pairs]]] {
        lassign $key end start
        set pair    [dict get $pairs $key]
        set launch  [mean [lsearch -all -inline -not -exact [list [dict get $pair launch_max] [dict get $pair launch_min]] {}]]
        set capture [mean [lsearch -all -inline -not -exact [list [dict get $pair capture_max] [dict get $pair capture_min]] {}]]

        # An input port has no launch latency of its own, and a path under
        # a set_max_delay bound has none at all, so neither has a skew.
        if {[regexp {input port} [dict get $pair kind]]} {
            set launch ""
        }
        set skew ""
        if {$launch ne "" && $capture ne ""} {
            set skew [expr {$capture - $launch}]
        }
        lappend rows [dict create launch_clock $launch_clock capture_clock $capture_clock start $start end $end \
            launch $launch capture $capture skew $skew setup [dict get $pair max] hold [dict get $pair min]]
    }
}

# ============================================================================
# Table and totals
# ============================================================================

set table_file [file join $output_dir crossings_$corner.rpt]
set table [open $table_file w]
set run_name [expr {[info exists ::env(RELEASE_RUN)] && $::env(RELEASE_RUN) ne "" ? $::env(RELEASE_RUN) : "a working build"}]
# Paths as seen from the checkout, the build folder by its link
set local_paths [list "[file dirname [file normalize build/x]]/" build/ "[pwd]/" ""]
puts $table "Generated by scripts/crossing_report.tcl from [string map $local_paths $odb_file] of $run_name"
puts $table [string map $local_paths "Corner $corner ($report_view), $source_text"]
puts $table "Timer report [string map $local_paths $timer_file]"
puts $table "Latencies are from the launching or capturing clock edge at the block pin, midway between the"
puts $table "setup and the hold path. Skew is capture less launch latency. Slack is the timer's, with derates"
puts $table "and pessimism removal, and the worst over the paths of each start and end point pair."

set start_width 10
set end_width   8
foreach row $rows {
    set start_width [expr {max($start_width, [string length [dict get $row start]])}]
    set end_width   [expr {max($end_width, [string length [dict get $row end]])}]
}
set row_format "%-${end_width}s  %-${start_width}s %8s %8s %8s %8s %8s %6s"

set totals {}
set worst_setup   ""
set worst_hold    ""
set worst_skew    ""
set skew_misses   0
set slack_misses  0
set unjudged      0
set current       ""
foreach row $rows {
    set pair [list [dict get $row launch_clock] [dict get $row capture_clock]]
    if {$pair ne $current} {
        set current $pair
        puts $table ""
        puts $table "[lindex $pair 0] to [lindex $pair 1]"
        puts $table [format $row_format Endpoint Startpoint Launch Capture Skew Setup Hold Result]
    }

    set passed 1
    set skew [dict get $row skew]
    if {$skew eq ""} {
        incr unjudged
    } else {
        if {$worst_skew eq "" || abs($skew) > abs($worst_skew)} {
            set worst_skew $skew
        }
        if {abs($skew) > $skew_limit} {
            set passed 0
            incr skew_misses
        }
    }
    set negative 0
    foreach {side name} {setup worst_setup hold worst_hold} {
        set slack [dict get $row $side]
        if {$slack eq ""} {
            continue
        }
        if {[set $name] eq "" || $slack < [set $name]} {
            set $name $slack
        }
        if {$slack < 0} {
            set negative 1
        }
    }
    if {$negative} {
        set passed 0
        incr slack_misses
    }

    if {![dict exists $totals $pair]} {
        dict set totals $pair {paths 0 misses 0 ends {}}
    }
    set total [dict get $totals $pair]
    dict incr total paths
    dict lappend total ends [dict get $row end]
    if {!$passed} {
        dict incr total misses
    }
    foreach {field value} [list skew $skew setup [dict get $row setup] hold [dict get $row hold]] {
        if {$value eq ""} {
            continue
        }
        if {![dict exists $total $field]} {
            dict set total $field $value
        } elseif {$field eq "skew" ? abs($value) > abs([dict get $total $field]) : $value < [dict get $total $field]} {
            dict set total $field $value
        }
    }
    dict set totals $pair $total

    puts $table [format $row_format [dict get $row end] [dict get $row start] \
        [figure [dict get $row launch]] [figure [dict get $row capture]] [figure $skew] \
        [figure [dict get $row setup]] [figure [dict get $row hold]] [expr {$passed ? "pass" : "FAIL"}]]
}

set summary {}
lappend summary "Crossings between clk_core and the divided clocks at the $corner corner ($report_view)"
lappend summary ""
lappend summary [format "%-12s %-12s %6s %9s %9s %9s %9s %6s %6s" \
    Launch Capture Paths Endpoints "Setup ns" "Hold ns" "Skew ns" Limit Result]
foreach {launch_clock capture_clock required} $crossing_clocks {
    set pair [list $launch_clock $capture_clock]
    if {![dict exists $totals $pair]} {
        lappend summary [format "%-12s %-12s %6d %9d %9s %9s %9s %6.2f %6s" $launch_clock $capture_clock 0 0 - - - $skew_limit pass]
        continue
    }
    set total [dict get $totals $pair]
    set field_text {}
    foreach field {setup hold skew} {
        lappend field_text [figure [expr {[dict exists $total $field] ? [dict get $total $field] : ""}] %+.3f]
    }
    lappend summary [format "%-12s %-12s %6d %9d %9s %9s %9s %6.2f %6s" $launch_clock $capture_clock \
        [dict get $total paths] [llength [lsort -unique [dict get $total ends]]] {*}$field_text $skew_limit \
        [expr {[dict get $total misses] ? "FAIL" : "pass"}]]
}
lappend summary ""
lappend summary [format "Worst setup slack %s ns, worst hold slack %s ns, worst skew %s ns against %.1f ns." \
    [figure $worst_setup %+.3f] [figure $worst_hold %+.3f] [figure $worst_skew %+.3f] $skew_limit]
lappend summary "$skew_misses paths over the skew limit and $slack_misses with a negative slack. The $unjudged paths from"
lappend summary "input ports or under a path delay bound have no skew."

puts $table ""
foreach line $summary {
    puts $table $line
}
close $table

puts "Crossing report of $odb_file in $table_file"
foreach line $summary {
    puts $line
}
puts ""
if {$worst_skew eq ""} {
    stop "no path between registers, so no skew was measured"
}
if {$skew_misses || $slack_misses} {
    set worst_slack [tcl::mathfunc::min {*}[lsearch -all -inline -not -exact [list $worst_setup $worst_hold] {}]]
    stop "worst skew [format %+.3f $worst_skew] ns against $skew_limit ns, worst slack [format %+.3f $worst_slack] ns"
}
puts "CROSSING REPORT PASS"
