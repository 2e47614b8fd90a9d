# ============================================================================
# clock_checks.tcl
# Clock tree insertion, skew, crossings and exported clocks
# ============================================================================

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set corner      $::env(CLOCK_CORNER)
set odb_file    $::env(CLOCK_ODB)
set failures    0

set_thread_count 2

proc judge {passed} {
    global failures
    if {$passed} {
        return pass
    }
    incr failures
    return FAIL
}

proc ns {seconds} {
    return [expr {$seconds * 1e9}]
}

# Least and greatest of a list of times, in ns
proc span {times} {
    return [format "%6.3f %7.3f" [ns [tcl::mathfunc::min {*}$times]] [ns [tcl::mathfunc::max {*}$times]]]
}

# A slack in ns, or a dash where the pair has no path of that kind
proc slack_text {slack} {
    if {$slack eq ""} {
        return -
    }
    return [format %.3f $slack]
}

# ============================================================================
# Views, database, constraints and parasitics
# ============================================================================

# One corner per session, because a generated clock's latency mixes the
# corners when several are loaded.
#   corner    standard cell view
set cell_views {
    slow      ss_100C_1v60
    typical   tt_025C_1v80
    fast      ff_n40C_1v95
}
if {![dict exists $cell_views $corner]} {
    error "corner '$corner' is none of [dict keys $cell_views]"
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__[dict get $cell_views $corner].lib

# The SRAMs have typical views only, which the constraints derate.
set sram_dir   [expr {[info exists ::env(CLOCK_SRAM_LIB_DIR)] ? $::env(CLOCK_SRAM_LIB_DIR) : "$project_dir/build/views"}]
set sram_views [lsort [glob -nocomplain $sram_dir/sky130_sram_*_TT_1p8V_25C.lib]]
if {![llength $sram_views]} {
    error "no SRAM timing view in $sram_dir"
}
foreach view $sram_views {
    read_liberty $view
}

read_db $odb_file

set sdc_file [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "$project_dir/constraints/func.sdc"}]
set ::clock_tree_built 1
read_sdc $sdc_file

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted, [file tail $::env(CLOCK_SPEF)]"
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

puts "Clock checks of $odb_file"
puts "Corner $corner ([dict get $cell_views $corner]), parasitics $parasitics"
puts ""
report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Clock arrival at a pin
# ============================================================================

# Latency of each clock's rising edge (or falling edge, v) at a pin, from
# the clock's source at the block pin, as {clock {early late ideal}}. A
# generated clock's latency includes the path through its divider and mux.
proc pin_arrivals {pin {edge ^}} {
    set vertex [lindex [$pin vertices] 0]
    set found  {}
    foreach side {min max} {
        foreach transition {rise fall} {
            set paths [$vertex path_iterator $transition $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\d+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock clock_edge kind]
                    || $clock_edge ne $edge} {
                    continue
                }
                set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]}]
                if {![dict exists $found $clock]} {
                    dict set found $clock [list $time $time [expr {$kind eq "ideal"}]]
                }
                lassign [dict get $found $clock] early late ideal
                if {$side eq "min"} {
                    set early [expr {min($early, $time)}]
                } else {
                    set late [expr {max($late, $time)}]
                }
                dict set found $clock [list $early $late [expr {$ideal || $kind eq "ideal"}]]
            }
            $paths finish
        }
    }
    return $found
}

# Latencies are taken midway between the early and the late arrival. The
# 5% derates would otherwise widen every skew by a tenth of the insertion
# delay, and the slack figures already carry them.
proc latency {pin clock {edge ^}} {
    global arrivals
    set name [get_full_name $pin]
    if {$edge ne "^"} {
        append name " $edge"
    }
    if {![info exists arrivals($name)]} {
        set arrivals($name) [pin_arrivals $pin $edge]
    }
    if {![dict exists $arrivals($name) $clock]} {
        error "$clock does not reach $name"
    }
    lassign [dict get $arrivals($name) $clock] early late ideal
    if {$ideal} {
        error "$clock is ideal at $name, so the tree is not timed"
    }
    return [expr {($early + $late) / 2.0}]
}

# ============================================================================
# Sinks
# ============================================================================

# The dividers are clock sources of the divided trees, outside the clk_core
# skew group. Each is found as the register behind its clock mux's A0 input.
set divider_pins {}
foreach mux {u_clock_reset/u_half_mux/u_cell u_clock_reset/u_quarter_mux/u_cell} {
    set sources [get_fanin -to [get_pins $mux/A0] -startpoints_only -flat]
    if {[llength $sources] != 1} {
        error "$mux/A0 has [llength $sources] register sources, not one"
    }
    lappend divider_pins [get_full_name [lindex $sources 0]]
}

# The lockup latches behind the dividers on their scan chain are clocked at
# the tap with them, and hold no state in the functional mode, so they are
# left out with the dividers.
set tap_pins $divider_pins
foreach name $divider_pins {
    set tap_net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    foreach iterm [$tap_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "GATE_N"} {
            lappend tap_pins [get_full_name [get_pins "[[$iterm getInst] getName]/GATE_N"]]
        }
    }
}
set tap_pins [lsort -unique $tap_pins]

# Registers, latches and SRAM clock pins
set sink_pins {}
foreach pin [all_registers -clock_pins] {
    if {[get_full_name $pin] ni $tap_pins} {
        lappend sink_pins $pin
    }
}
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}
set macro_clock_pins 0
foreach master [lsort -unique $macro_masters] {
    foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_register_clock]} {
                lappend sink_pins $pin
                incr macro_clock_pins
            }
        }
    }
}
if {$macro_clock_pins == 0} {
    error "no SRAM clock pin found"
}

# Sink latencies by clock
foreach pin $sink_pins {
    set name [get_full_name $pin]
    set arrivals($name) [pin_arrivals $pin]
    foreach clock [dict keys $arrivals($name)] {
        dict set sinks $clock $name [latency $pin $clock]
    }
}

# ============================================================================
# Insertion delay and skew by domain
# ============================================================================

#   clock        insertion (ns)  skew (ns)
set domain_limits {
    clk_core     3.5             0.6
    clk_half     4.0             0.6
    clk_quarter  4.0             0.6
    clk_ring     -               0.6
}

# The driver that the constraints give the clock port is the first stage of
# every latency, because its delay follows the load inside the block.
set pin_loads {}
foreach pin [get_fanout -from [get_ports clk_core] -flat -pin_levels 1] {
    if {![$pin is_top_level_port]} {
        lappend pin_loads [latency $pin clk_core]
    }
}

puts ""
puts "Insertion delay from the block pin and skew over all sinks, the $macro_clock_pins SRAM clock"
puts "pins included and the divider registers with their lockup latches at the tap left out: [join $tap_pins {, }]."
puts [format "Each latency includes %.3f to %.3f ns from the clock edge at the pin to the pin's loads." \
    [ns [tcl::mathfunc::min {*}$pin_loads]] [ns [tcl::mathfunc::max {*}$pin_loads]]]
puts ""
puts [format "%-12s %6s %8s %8s %8s %8s %8s %8s %6s" \
    Clock Sinks "Min ns" "Mean ns" "Max ns" "Limit" "Skew ns" "Limit" Result]
foreach {clock insertion_limit skew_limit} $domain_limits {
    if {![dict exists $sinks $clock]} {
        error "$clock reaches no sink"
    }
    set times   [dict values [dict get $sinks $clock]]
    set minimum [tcl::mathfunc::min {*}$times]
    set maximum [tcl::mathfunc::max {*}$times]
    set mean    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew    [expr {$maximum - $minimum}]
    set passed  [expr {[ns $skew] <= $skew_limit}]
    if {$insertion_limit ne "-"} {
        set passed [expr {$passed && [ns $maximum] <= $insertion_limit}]
    }
    puts [format "%-12s %6d %8.3f %8.3f %8.3f %8s %8.3f %8.3f %6s" \
        $clock [llength $times] [ns $minimum] [ns $mean] [ns $maximum] $insertion_limit [ns $skew] $skew_limit [judge $passed]]
}

# ============================================================================
# Crossings between clk_core and the divided clocks
# ============================================================================

# Every path between clk_core and a divided clock, as the pair of its launch
# and capture pins, with the worst setup and hold slack of that pair
#   launch       capture      required
set crossing_clocks {
    clk_half     clk_core     1
    clk_core     clk_half     1
    clk_core     clk_quarter  1
    clk_quarter  clk_core     0
}
set skew_limit  0.6
set path_limit  1000

# Each search below warns that clk_core and clk_ring share no period.
suppress_message STA 1010

# Clock pin of the register or SRAM that launches from a startpoint
proc launch_pin {start} {
    global launch_pins
    set name [get_full_name $start]
    if {![info exists launch_pins($name)]} {
        set owner [get_full_name [$start instance]]
        set found {}
        foreach pin [get_fanin -to $start -startpoints_only -flat] {
            if {[get_full_name [$pin instance]] eq $owner} {
                lappend found $pin
            }
        }
        if {[llength $found] != 1} {
            error "$name has [llength $found] clock pins on its own instance"
        }
        set launch_pins($name) [lindex $found 0]
    }
    return $launch_pins($name)
}

set report_file [expr {[info exists ::env(CLOCK_CROSSING_REPORT)] ? $::env(CLOCK_CROSSING_REPORT) \
                                                                   : "$project_dir/build/clock_checks/crossings_$corner.rpt"}]
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "Generated by scripts/clock_checks.tcl from $odb_file"
puts $report "Corner $corner ([dict get $cell_views $corner]), parasitics $parasitics"
puts $report "Latencies are from the launching or capturing clock edge at the block pin, midway between early and late arrival."
puts $report "Skew is capture less launch latency. Slack is the timer's, with derates and pessimism removal."

puts ""
puts "Paths between clk_core and the divided clocks, as least and greatest figures, with"
puts "skew as capture less launch latency (every path in $report_file)"
puts ""
puts [format "%-12s %-12s %6s %15s %15s %15s %8s %8s %6s" \
    Launch Capture Paths "Launch ns" "Capture ns" "Skew ns" "Setup ns" "Hold ns" Result]

set port_starts 0
set other_ends  0
foreach {launch_clock capture_clock required} $crossing_clocks {
    set pairs {}
    foreach side {max min} {
        set path_ends [find_timing_paths -from [get_clocks $launch_clock] -to [get_clocks $capture_clock] \
            -path_delay $side -group_path_count 1000000 -endpoint_path_count $path_limit -unique_paths_to_endpoint]
        set per_endpoint {}
        foreach path_end $path_ends {
            set start [get_property $path_end startpoint]
            set end   [get_property $path_end endpoint]
            dict incr per_endpoint [get_full_name $end]

            # Inputs referred to clk_core carry no launch latency, and their
            # bound ignores clock latency.
            if {[$start is_top_level_port]} {
                incr port_starts
                continue
            }
            if {![$path_end is_check]} {
                incr other_ends
                continue
            }
            # A negative-level latch launches on the falling clock edge, so
            # each end takes the edge that the timer uses for the path.
            set launch  [launch_pin $start]
            set capture [[$path_end target_clk_path] pin]
            foreach {end_name tag} [list launch [[$path_end path] tag] capture [[$path_end target_clk_path] tag]] {
                if {![regexp {^\d+ \S+ [v^](?:min|max) \S+ ([v^]) } $tag -> ${end_name}_edge]} {
                    error "no $end_name clock edge in the tag of the path to [get_full_name $end]: $tag"
                }
            }
            set key     [list [get_full_name $launch] [get_full_name $capture]]
            if {![dict exists $pairs $key]} {
                set launch_time  [latency $launch $launch_clock $launch_edge]
                set capture_time [latency $capture $capture_clock $capture_edge]
                dict set pairs $key [dict create launch $launch_time capture $capture_time \
                    skew [expr {$capture_time - $launch_time}] max {} min {} \
                    start [get_full_name $start] end [get_full_name $end]]
            }
            set slack [get_property $path_end slack]
            set worst [dict get $pairs $key $side]
            if {$worst eq "" || $slack < $worst} {
                dict set pairs $key $side $slack
            }
        }
        dict for {endpoint count} $per_endpoint {
            if {$count >= $path_limit} {
                error "$endpoint has $path_limit or more paths from $launch_clock, so the list may be cut"
            }
        }
    }

    if {![dict size $pairs]} {
        if {$required} {
            error "no path from $launch_clock to $capture_clock"
        }
        puts [format "%-12s %-12s %6d" $launch_clock $capture_clock 0]
        continue
    }

    puts $report ""
    puts $report "$launch_clock to $capture_clock"
    puts $report [format "%-60s %-60s %8s %8s %8s %8s %8s %6s" \
        Startpoint Endpoint "Launch" "Capture" "Skew" "Setup" "Hold" Result]
    set launch_times  {}
    set capture_times {}
    set skews         {}
    set setups        {}
    set holds         {}
    set misses        0
    foreach key [lsort -index 1 [lsort -index 0 [dict keys $pairs]]] {
        set pair [dict get $pairs $key]
        set skew [dict get $pair skew]
        lappend launch_times  [dict get $pair launch]
        lappend capture_times [dict get $pair capture]
        lappend skews         $skew
        set passed [expr {abs([ns $skew]) <= $skew_limit}]
        if {!$passed} {
            incr misses
        }
        set setup [dict get $pair max]
        set hold  [dict get $pair min]
        if {$setup ne ""} { lappend setups $setup }
        if {$hold ne ""}  { lappend holds $hold }
        puts $report [format "%-60s %-60s %8.3f %8.3f %8.3f %8s %8s %6s" \
            [dict get $pair start] [dict get $pair end] [ns [dict get $pair launch]] [ns [dict get $pair capture]] \
            [ns $skew] [slack_text $setup] [slack_text $hold] [expr {$passed ? "pass" : "FAIL"}]]
    }

    puts [format "%-12s %-12s %6d %15s %15s %15s %8s %8s %6s" \
        $launch_clock $capture_clock [dict size $pairs] \
        [span $launch_times] [span $capture_times] [span $skews] \
        [slack_text [lindex [lsort -real $setups] 0]] [slack_text [lindex [lsort -real $holds] 0]] \
        [judge [expr {$misses == 0}]]]
}
close $report
puts "Limit $skew_limit ns on every path. Left out: $port_starts path ends from input ports and"
puts "$other_ends without a register check (output delay, clock gate, path delay)."

# ============================================================================
# Exported clocks against their port registers
# ============================================================================

# Clock pins of the sinks by instance
set sink_owners {}
foreach pin $sink_pins {
    dict lappend sink_owners [get_full_name [$pin instance]] $pin
}

# Port registers are the sinks behind the given pins. The antenna diodes
# that the router puts on the hit input nets are endpoints of those nets
# too, so they are counted and left out.
set antenna_pins 0
proc port_registers {pins} {
    global sink_owners antenna_pins
    set owners {}
    foreach pin $pins {
        if {[$pin is_top_level_port]} {
            continue
        }
        set owner [get_full_name [$pin instance]]
        if {[dict exists $sink_owners $owner]} {
            lappend owners $owner
        } elseif {[[[sta::sta_to_db_inst [$pin instance]] getMaster] getType] eq "CORE_ANTENNACELL"} {
            incr antenna_pins
        } else {
            error "[get_full_name $pin] is a port path end on neither a sink nor an antenna diode"
        }
    }
    return [lsort -unique $owners]
}

# Hit port registers take the hit inputs. Uplink registers drive the uplink
# outputs.
set hit_registers    [port_registers [get_fanout -from [get_ports {hit_data[*] hit_valid[*]}] -endpoints_only -flat]]
set uplink_registers [port_registers [get_fanin -to [get_ports {up_data[*] up_valid}] -startpoints_only -flat]]

set export_limit 0.5

#   port             port clock       register clock  registers
set exports [list \
    clk_half_out     clk_half_out     clk_half        $hit_registers \
    clk_quarter_out  clk_quarter_out  clk_quarter     $uplink_registers]

puts ""
puts "Exported clocks against the clock at their port registers (each register)"
puts ""
puts [format "%-16s %9s %8s %8s %8s %8s %10s %10s %6s %6s" \
    Port Registers "Min ns" "Mean ns" "Max ns" "Port ns" "Port-mean" "Worst" Limit Result]
set strays {}
foreach {port port_clock register_clock owners} $exports {
    if {![llength $owners]} {
        error "no port register found for $port"
    }

    # A port register that its own clock does not reach is off the tree and
    # fails the check, and the others still give their figures.
    set times {}
    set missed 0
    foreach owner $owners {
        foreach pin [dict get $sink_owners $owner] {
            if {[dict exists $arrivals([get_full_name $pin]) $register_clock]} {
                lappend times [latency $pin $register_clock]
            } else {
                incr missed
                lappend strays "$port: $register_clock does not reach [get_full_name $pin]\
                    (clocks [join [lsort [dict keys $arrivals([get_full_name $pin])]] {, }])"
            }
        }
    }
    set count [expr {$missed ? "[llength $times]/[expr {[llength $times] + $missed}]" : [llength $times]}]
    set port_pin [sta::find_pin $port]
    set arrivals($port) [pin_arrivals $port_pin]
    if {![dict exists $arrivals($port) $port_clock]} {
        lappend strays "$port: $port_clock does not reach its own port"
    }
    if {![llength $times] || ![dict exists $arrivals($port) $port_clock]} {
        puts [format "%-16s %9s %8s %8s %8s %8s %10s %10s %6.2f %6s" \
            $port $count - - - - - - $export_limit [judge 0]]
        continue
    }

    set port_time [latency $port_pin $port_clock]
    set minimum   [tcl::mathfunc::min {*}$times]
    set maximum   [tcl::mathfunc::max {*}$times]
    set mean      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst     [expr {max(abs($port_time - $minimum), abs($port_time - $maximum))}]
    set passed    [expr {[ns $worst] <= $export_limit && !$missed}]
    puts [format "%-16s %9s %8.3f %8.3f %8.3f %8.3f %+10.3f %10.3f %6.2f %6s" \
        $port $count [ns $minimum] [ns $mean] [ns $maximum] [ns $port_time] \
        [ns [expr {$port_time - $mean}]] [ns $worst] $export_limit [judge $passed]]
}
puts "Limit $export_limit ns between the port and each register. Left out: $antenna_pins antenna diode"
puts "pins on the hit input nets."
foreach stray $strays {
    puts "FAIL $stray"
}

# ============================================================================
# Verdict
# ============================================================================

puts ""
if {$failures} {
    puts "$failures checks missed their limits"
    puts "CLOCK CHECK FAIL"
    exit 1
}
puts "CLOCK CHECK PASS"
