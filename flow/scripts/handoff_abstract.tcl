# ============================================================================
# handoff_abstract.tcl
# Abstract LEF of the routed block
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl

read_db [stage_file 6_final.odb]
write_abstract_lef -bloat_occupied_layers [file join $::env(HANDOFF_DIR) $::env(DESIGN_NAME).lef]
