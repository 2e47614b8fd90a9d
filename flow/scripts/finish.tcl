# ============================================================================
# finish.tcl
# Final database, DEF, netlist and constraints
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/stage_checks.tcl
source $::env(FLOW_SCRIPTS)/route_checks.tcl

set ::clock_tree_built 1
load_stage [stage_file 5_4_eco.odb]

foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
}

# Every routing stage ends at 0 violations of its own, and none of them sees
# an open, so the final database is held to whole wires here.
set opens [routing_opens [file join $::env(REPORTS_DIR) 6_finish_opens.rpt]]
if {[llength $opens]} {
    error "[llength $opens] nets are open in the routed database: [lrange $opens 0 9]"
}

# A net and a cell of one name cannot stand in one Verilog module, which
# the scan enable tile buffers and their nets share, so such nets are
# renamed.
set block   [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "nets renamed apart from cells: $renamed"
report_design_area

save_stage 6_final
write_def [stage_file 6_final.def]
write_verilog -remove_cells $::env(FILL_CELLS) [stage_file 6_final.v]
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) [stage_file 6_final_pg.v]
write_sdc -no_timestamp [stage_file 6_final.sdc]
