# ============================================================================
# cell_count.tcl
# Cell count and area of the synthesized netlist
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl

read_views
read_db [stage_file 1_synth.odb]

set cells   0
set area    0.0
set buffers 0
set ties    0
set macros  0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[regexp {__(buf|clkbuf)_} $name]} {
        incr buffers
        continue
    }
    if {[regexp {__conb_} $name]} {
        incr ties
        continue
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set report [open $::env(REPORTS_DIR)/synth_cell_count.txt w]
puts $report [format "%-32s %10d" "cells without buffers and ties" $cells]
puts $report [format "%-32s %10.0f" "their area (um2)" $area]
puts $report [format "%-32s %10d" "buffers" $buffers]
puts $report [format "%-32s %10d" "ties" $ties]
puts $report [format "%-32s %10d" "macros" $macros]
close $report
puts [exec cat $::env(REPORTS_DIR)/synth_cell_count.txt]
