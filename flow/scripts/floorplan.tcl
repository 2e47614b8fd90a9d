# ============================================================================
# floorplan.tcl
# Outline, scan flops, macros, pins, taps and power grid
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl

load_stage $::env(SYNTH_ODB)

# ============================================================================
# Outline
# ============================================================================

initialize_floorplan -site unithd -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
source $::env(PLATFORM_DIR)/make_tracks.tcl
set_layers

# Scan flops
source $::env(FLOW_SCRIPTS)/scan.tcl

# Tie cells
foreach {tie_cell tie_port} [concat $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    set tie_library [get_name [get_property [lindex [get_lib_cells $tie_cell] 0] library]]
    repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie_library/$tie_cell/$tie_port
}

save_stage 2_1_floorplan

# ============================================================================
# Macros and pins
# ============================================================================

source $::env(FLOW_SCRIPTS)/macros.tcl
source $::env(FLOW_SCRIPTS)/pins.tcl
save_stage 2_2_floorplan_macro

# ============================================================================
# Taps and power grid
# ============================================================================

source $::env(FLOW_SCRIPTS)/taps.tcl
save_stage 2_3_floorplan_tapcell

source $::env(FLOW_SCRIPTS)/pdn.tcl
save_stage 2_4_floorplan_pdn

# ============================================================================
# Overrides and result
# ============================================================================

if {[info exists ::env(FLOORPLAN_OVERRIDES)] && $::env(FLOORPLAN_OVERRIDES) ne ""} {
    puts "sourcing floorplan overrides $::env(FLOORPLAN_OVERRIDES)"
    source $::env(FLOORPLAN_OVERRIDES)
}

report_design_area
save_stage 2_floorplan
write_sdc -no_timestamp [stage_file 2_floorplan.sdc]
