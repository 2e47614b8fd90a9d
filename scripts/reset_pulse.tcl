# ============================================================================
# reset_pulse.tcl
# Shortest reset pulse at the block's pins
# ============================================================================

set cell_view   ss_100C_1v60
set reset_ports {rst_core_n rst_ring_n}
set async_pins  {RESET_B SET_B}

# Shortest reset pulse of the interface document, section 2.2
set pulse_limit 1.000

proc stop {message} {
    puts "RESET PULSE CHECK FAIL: $message"
    exit 1
}

proc need {variable kind} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        stop "$variable is not set"
    }
    set name [file normalize $::env($variable)]
    if {($kind eq "file" && ![file isfile $name]) || ($kind eq "directory" && ![file isdirectory $name])} {
        stop "$variable names no $kind: $name"
    }
    return $name
}

proc ns {seconds} {
    return [expr {$seconds * 1e9}]
}

set odb_file  [need RESET_PULSE_ODB file]
set spef_file [need RESET_PULSE_SPEF file]
set views_dir [need RESET_PULSE_VIEWS_DIR directory]
set sdc_file  [need RESET_PULSE_SDC file]
set cell_lib  [need PDK_ROOT directory]/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$cell_view.lib
if {![file isfile $cell_lib]} {
    stop "no standard cell view $cell_lib"
}

# ============================================================================
# Low pulse width tables
# ============================================================================

# Numbers of a Liberty table row, such as "0.01, 2.5, 5.0"
proc table_row {text} {
    set row {}
    foreach item [split [string map {\" ""} $text] ,] {
        set item [string trim $item]
        if {![string is double -strict $item]} {
            error "'$item' is no number"
        }
        lappend row $item
    }
    return $row
}

# The low pulse width table (fall_constraint of timing type min_pulse_width)
# of every pin related to itself, as a dict from {cell pin} to
# {index values}. Every statement of the file must parse.
proc pulse_tables {liberty_file} {
    set handle [open $liberty_file r]
    set lines [split [read $handle] \n]
    close $handle

    set tables    {}
    set templates {}
    set stack     {}
    set statement ""
    set number    0
    foreach line $lines {
        incr number
        set line [string trim $line]
        if {[string index $line end] eq "\\"} {
            append statement [string range $line 0 end-1] " "
            continue
        }
        set line "$statement$line"
        set statement ""

        if {$line eq "" || [regexp {^/\*.*\*/$} $line]} {
            continue
        }
        if {[regexp {^(\w+)\s*\(([^()]*)\)\s*\{$} $line -> group name]} {
            lappend stack [list $group [string trim $name {" }]]
            if {$group eq "timing"} {
                set timing {}
            }
            continue
        }
        if {$line eq "\}"} {
            if {![llength $stack]} {
                error "line $number closes no group"
            }
            lassign [lindex $stack end] group name
            if {$group eq "timing" && [llength $stack] == 4
                && [dict exists $timing timing_type] && [dict get $timing timing_type] eq "min_pulse_width"
                && [dict exists $timing index_1]} {
                set cell [lindex $stack 1 1]
                set pin  [lindex $stack 2 1]
                if {[dict exists $timing related_pin] && [dict get $timing related_pin] eq $pin} {
                    set template [dict get $timing template]
                    if {![dict exists $templates $template] || [dict get $templates $template] ne "related_pin_transition"} {
                        error "line $number: the table of $cell $pin is not indexed by related_pin_transition"
                    }
                    set index  [table_row [dict get $timing index_1]]
                    set values [table_row [dict get $timing values]]
                    if {[llength $index] < 2 || [llength $index] != [llength $values]} {
                        error "line $number: the table of $cell $pin has [llength $index] slews and [llength $values] values"
                    }
                    if {[lsort -real -unique $index] ne $index} {
                        error "line $number: the slews of $cell $pin do not rise"
                    }
                    if {[dict exists $tables [list $cell $pin]]} {
                        error "line $number: $cell $pin has a second low pulse width table"
                    }
                    dict set tables [list $cell $pin] [list $index $values]
                }
            }
            set stack [lrange $stack 0 end-1]
            continue
        }
        if {[regexp {^(\w+)\s*:\s*(.*?)\s*;$} $line -> attribute value]
            || [regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> attribute value]} {
            set value  [string trim $value \"]
            set groups [lmap entry $stack {lindex $entry 0}]
            if {$groups eq {library} && $attribute eq "time_unit" && $value ne "1ns"} {
                error "line $number: time unit $value, not 1ns"
            }
            if {$groups eq {library lu_table_template} && $attribute eq "variable_1"} {
                dict set templates [lindex $stack end 1] $value
            }
            if {$groups eq {library cell pin timing} && $attribute in {related_pin timing_type}} {
                dict set timing $attribute $value
            }
            if {$groups eq {library cell pin timing fall_constraint} && $attribute in {index_1 values}} {
                dict set timing $attribute $value
                dict set timing template [lindex $stack end 1]
            }
            continue
        }
        error "line $number is no Liberty statement: $line"
    }
    if {[llength $stack]} {
        error "the file ends inside [lindex $stack end 0] [lindex $stack end 1]"
    }
    return $tables
}

# Linear in the slew, and from the nearest two points outside the table as
# the timer does
proc interpolate {index values slew} {
    set i 0
    while {$i < [llength $index] - 2 && $slew > [lindex $index $i+1]} {
        incr i
    }
    lassign [lrange $index $i $i+1] slew_low slew_high
    lassign [lrange $values $i $i+1] value_low value_high
    return [expr {$value_low + ($slew - $slew_low) * ($value_high - $value_low) / ($slew_high - $slew_low)}]
}

if {[catch {set tables [pulse_tables $cell_lib]} message]} {
    stop "[file tail $cell_lib]: $message"
}

# ============================================================================
# Views, database, parasitics and constraints
# ============================================================================

if {[catch {
    set_thread_count 4
    read_liberty $cell_lib

    # The SRAMs have typical views only, which the constraints derate.
    set sram_views [lsort [glob -nocomplain $views_dir/sky130_sram_*_TT_1p8V_25C.lib]]
    if {![llength $sram_views]} {
        stop "no SRAM timing view in $views_dir"
    }
    foreach sram_view $sram_views {
        read_liberty $sram_view
    }
    read_db $odb_file
    read_spef $spef_file
    set ::clock_tree_built 1
    read_sdc $sdc_file
    suppress_message STA 1010
} message]} {
    stop "timer: $message"
}

# ============================================================================
# Pulses
# ============================================================================

# Arrival in ns of one edge of a port at a pin that it reaches without
# inversion. Both edges take the late arrival, because they share the whole
# path and pessimism removal would cancel an early and late split.
proc arrival {port pin transition} {
    set ends [find_timing_paths -${transition}_from [get_ports $port] -${transition}_to $pin \
                  -unconstrained -path_delay max]
    if {[llength $ends] != 1} {
        error "[llength $ends] $transition paths from $port to [get_full_name $pin]"
    }
    return [ns [[lindex $ends 0] data_arrival_time]]
}

puts "Reset pulse at $cell_view, [file tail $sdc_file], parasitics [file tail $spef_file]"
puts "Database $odb_file"
puts ""
puts "A low pulse at the pin lasts as long as the port's pulse plus the rise arrival less the fall"
puts "arrival. Width is the cell's low pulse width at the pin's fall slew. Times are in ns."
puts ""
puts [format "%-11s %-58s %-26s %6s %6s %6s %6s %6s" Port Pin Cell Slew Width Fall Rise Pulse]

set failures {}
set summaries {}
foreach port $reset_ports {
    if {[catch {
        set pins {}
        foreach pin [get_fanout -from [get_ports $port] -flat -endpoints_only -trace_arcs enabled] {
            if {[get_property $pin lib_pin_name] in $async_pins} {
                lappend pins [list [get_full_name $pin] $pin]
            }
        }
        if {![llength $pins]} {
            error "$port reaches no asynchronous set or clear pin"
        }

        set longest ""
        foreach entry [lsort -index 0 $pins] {
            lassign $entry name pin
            set cell [get_property [$pin instance] ref_name]
            set key  [list $cell [get_property $pin lib_pin_name]]
            if {![dict exists $tables $key]} {
                error "[file tail $cell_lib] has no low pulse width table for $key"
            }
            set slew [get_property $pin slew_max_fall]
            if {![string is double -strict $slew]} {
                error "no fall slew at $name"
            }
            set width [interpolate {*}[dict get $tables $key] $slew]
            set fall  [arrival $port $pin fall]
            set rise  [arrival $port $pin rise]
            set pulse [expr {$width + $fall - $rise}]
            puts [format "%-11s %-58s %-26s %6.3f %6.3f %6.3f %6.3f %6.3f" $port $name $cell $slew $width $fall $rise $pulse]
            if {$longest eq "" || $pulse > [lindex $longest 0]} {
                set longest [list $pulse $name]
            }
        }
    } message]} {
        stop "timer: $message"
    }

    lassign $longest pulse name
    lappend summaries [format "%-11s %6.3f ns at %s" $port $pulse $name]
    if {$pulse > $pulse_limit} {
        lappend failures [format "%s needs %.3f ns at %s, more than %.3f ns" $port $pulse $name $pulse_limit]
    }
}

puts ""
puts "Shortest pulse at each port:"
foreach summary $summaries {
    puts "  $summary"
}
foreach failure $failures {
    puts "FAIL  $failure"
}
if {[llength $failures]} {
    puts "RESET PULSE CHECK FAIL: [join $failures {; }]"
    exit 1
}
puts [format "RESET PULSE CHECK PASS: both resets need at most %.3f ns" $pulse_limit]
