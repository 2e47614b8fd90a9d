# ============================================================================
# electrical_report_reformatted.tcl
# Failing case of the electrical round's reading of the timer's report
# ============================================================================

# Runs electrical_violation_nets from flow/scripts/eco_electrical.tcl in
# plain tclsh, with the timer's commands replaced by stand-ins, on two
# reports of three slew violations: one in the timer's format, which must
# give its nets, and one whose lines lack the "(VIOLATED)" mark, which the
# procedure must refuse, since the timer still counts three violations.
# Usage: tclsh electrical_report_reformatted.tcl FLOW_SCRIPTS

set script [file join [lindex $argv 0] eco_electrical.tcl]
set handle [open $script r]
set text [read $handle]
close $handle
set start [string first "proc electrical_violation_nets " $text]
if {$start < 0} {
    puts "ELECTRICAL REPORT CASE ERROR: no electrical_violation_nets in $script"
    exit 2
}
set end [string first "\n\}" $text $start]
while {$end >= 0 && ![info complete [string range $text $start [expr {$end + 2}]]]} {
    set end [string first "\n\}" $text [expr {$end + 1}]]
}
eval [string range $text $start [expr {$end + 2}]]

# Stand-ins for the timer
namespace eval sta {
    proc redirect_string_begin {} {}
    proc redirect_string_end {} { return $::report }
    proc max_slew_violation_count {} { return 3 }
    proc max_capacitance_violation_count {} { return 0 }
    proc max_fanout_violation_count {} { return 0 }
    proc sta_to_db_net {net} {
        set command ::db_net_[incr ::db_nets]
        proc $command {method} [list return $net]
        return $command
    }
}
proc report_check_types {args} {}
proc get_pins {args} { return [list pin [lindex $args end]] }
proc get_nets {args} { return "net_of_[lindex [lindex $args end] 1]" }
set db_nets 0

set timer_format {max slew

Pin                                    Limit    Slew   Slack
------------------------------------------------------------
ANTENNA_2635/DIODE                      0.75    0.92   -0.17 (VIOLATED)
ANTENNA_2637/DIODE                      0.75    0.92   -0.17 (VIOLATED)
u_module_map/u_copy_a/load_slew8513/A   0.75    0.77   -0.02 (VIOLATED)
}
set reformatted [string map {(VIOLATED) VIOLATED} $timer_format]

set ::report $timer_format
if {[catch {electrical_violation_nets} nets]} {
    puts "ELECTRICAL REPORT CASE ERROR: the timer's own format was refused: $nets"
    exit 2
}
if {[llength $nets] != 3} {
    puts "ELECTRICAL REPORT CASE ERROR: the timer's own format gave [llength $nets] nets, not 3"
    exit 2
}
set ::report $reformatted
if {[catch {electrical_violation_nets} message]} {
    puts "ELECTRICAL REPORT CHECK FAIL: $message"
    exit 1
}
puts "ELECTRICAL REPORT CHECK PASS: [llength $message] nets read"
exit 0
