# ============================================================================
# legalize.tcl
# Legal copy of the first placement for CI
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl

load_stage [stage_file 3_3_place_gp.odb]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
save_stage ci_placed
