# ============================================================================
# handoff_views.tcl
# Parasitics and timing view of one corner for hand-off
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl

# One corner a session, because a timing view written with several corners
# loaded takes the slow clock-to-output at the fast corner too.
#   corner   cell view                                          RC rules
set corner_views {
    slow     sky130_fd_sc_hd__ss_100C_1v60  max
    typical  sky130_fd_sc_hd__tt_025C_1v80  nom
    fast     sky130_fd_sc_hd__ff_n40C_1v95  min
}
set corner $::env(VIEW_CORNER)
if {![dict exists $corner_views $corner]} {
    error "corner $corner is none of [dict keys $corner_views]"
}
lassign [dict get $corner_views $corner] cell_view rc_rules

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/$cell_view.lib
foreach library $::env(ADDITIONAL_LIBS) {
    read_liberty $library
}
read_db [stage_file 6_final.odb]

set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC_FILE)

# ============================================================================
# Parasitics
# ============================================================================

set spef [file join $::env(HANDOFF_DIR) $::env(DESIGN_NAME)_$corner.spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc_rules.calibre
write_spef $spef
read_spef $spef

# ============================================================================
# Timing view
# ============================================================================

write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
    [file join $::env(HANDOFF_DIR) $::env(DESIGN_NAME)_$corner.lib]
puts "views of corner $corner in $::env(HANDOFF_DIR)"
