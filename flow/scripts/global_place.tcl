# ============================================================================
# global_place.tcl
# Port buffers and global placement
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/stage_checks.tcl

load_stage [stage_file 2_floorplan.odb]

# ============================================================================
# Buffers
# ============================================================================

# Synthesis buffers go, the placer and the resizer buffer again by distance.
remove_buffers

# Every switching port gets a buffer. buffer_ports skips inputs under case
# analysis, so the mode inputs get theirs by name.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
foreach port {test_mode scan_en} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [$net getName]] \
        -buffer_name ${port}_input -net_name ${port}_buffered
}

# ============================================================================
# Global placement
# ============================================================================

source $::env(FLOW_SCRIPTS)/clock_root.tcl

set placement_args [list -density $::env(PLACE_DENSITY) \
    -pad_left $::env(CELL_PAD_GLOBAL) -pad_right $::env(CELL_PAD_GLOBAL)]
if {$::env(GPL_TIMING_DRIVEN)} {
    lappend placement_args -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
    lappend placement_args -routability_driven
}
global_placement {*}$placement_args
foreach inst $clock_root_cells {
    $inst setPlacementStatus PLACED
}
global_connect

estimate_parasitics -placement
report_design_area
set findings [report_stage_timing 3_3_place_gp]
save_stage 3_3_place_gp
check_stage 3_3_place_gp $findings
