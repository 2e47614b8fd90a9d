# ============================================================================
# scan_flush_skip.tcl
# Netlist copy whose chain 3 skips one flop
# ============================================================================

# The flop in the middle of chain 3 takes its scan data from the scan input
# of the flop before it. The chain is then one flop shorter than the chain
# file says, and the flush must fail on chain 3 at that flop.

lassign $argv netlist chain_file broken_netlist
set chain 3

# Flops of the chain in order
set flops {}
set handle [open $chain_file r]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(\d+)\s+(\d+)\s+(\S+)\s+flop\s*$} $line -> number position name] && $number == $chain} {
        regsub -all {\\(.)} $name {\1} name
        lappend flops [list $position $name]
    }
}
close $handle
set flops [lsort -integer -index 0 $flops]
if {[llength $flops] < 2} {
    puts stderr "chain $chain has fewer than two flops"
    exit 1
}

set handle [open $netlist r]
set text   [read $handle]
close $handle

# Where each instance statement starts
set statement_start [dict create]
foreach {statement name} [regexp -all -inline -indices -line {^\s*sky130_\w+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $text] {
    dict set statement_start [string trimleft [string range $text {*}$name] \\] [lindex $statement 0]
}

# Index range of the scan data net in one instance statement
proc scan_data_range {text starts name} {
    if {![dict exists $starts $name]} {
        error "no instance $name in the netlist"
    }
    set start [dict get $starts $name]
    set end   [string first ";" $text $start]
    if {![regexp -indices -start $start {\.SCD\(\s*(\\\S+\s|[^)\s]+)\s*\)} $text -> net] || [lindex $net 0] > $end} {
        error "instance $name has no SCD connection"
    }
    return $net
}

set middle   [expr {[llength $flops] / 2}]
set skipped  [lindex $flops [expr {$middle - 1}] 1]
set broken   [lindex $flops $middle 1]

set source_range [scan_data_range $text $statement_start $skipped]
set source_net   [string range $text {*}$source_range]
set target_range [scan_data_range $text $statement_start $broken]
set text [string replace $text {*}$target_range $source_net]

file mkdir [file dirname $broken_netlist]
set handle [open $broken_netlist w]
puts -nonewline $handle $text
close $handle
puts "chain $chain: $broken now takes its scan data from [string trim $source_net], the scan input of $skipped"
