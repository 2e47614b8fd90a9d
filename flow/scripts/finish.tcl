# ============================================================================
# finish.tcl
# Final database, DEF, netlist and constraints
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/stage_checks.tcl

set ::clock_tree_built 1
load_stage [stage_file 5_route.odb]

foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
}
report_design_area

save_stage 6_final
write_def [stage_file 6_final.def]
write_verilog -remove_cells $::env(FILL_CELLS) [stage_file 6_final.v]
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) [stage_file 6_final_pg.v]
write_sdc -no_timestamp [stage_file 6_final.sdc]
