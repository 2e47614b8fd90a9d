# ============================================================================
# crossing_report_cut.tcl
# Timer report cut short inside a path
# ============================================================================

set source [open $::env(CASE_REPORT) r]
set lines  [split [read $source] \n]
close $source

# The copy stops at the data arrival time of the first half to core setup
# path, where a timer run that died while writing would leave it.
set section [lsearch -exact $lines "Section clk_half clk_core max"]
if {$section < 0} {
    error "$::env(CASE_REPORT) has no half to core setup section"
}
set cut [lsearch -start $section -regexp $lines {data arrival time$}]
if {$cut < 0} {
    error "the half to core setup section of $::env(CASE_REPORT) lists no path"
}

set result [open $::env(CASE_RESULT) w]
puts $result [join [lrange $lines 0 $cut] \n]
close $result
