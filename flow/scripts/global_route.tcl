# ============================================================================
# global_route.tcl
# Global routing, repair with routed estimates and antennas
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/stage_checks.tcl
source $::env(FLOW_SCRIPTS)/root_cells.tcl

set ::clock_tree_built 1
load_stage [stage_file 4_cts.odb]
free_scan_enable

# scan_en holds still while the core runs, so from global routing on its
# paths to the scan enables get no budget beyond the clock edge and stay
# out of the repair.
set_input_delay {*}[at_mean_arrival clk_core] -max 0.000 [get_ports scan_en]

# ============================================================================
# Clock trunk rule
# ============================================================================

# The tree builder gives its own root nets a wide rule. The router gives up
# a wide rule net by net in crowded tiles, and every such round costs about
# ten minutes, so all of those rules come off first. Only the trunk from the
# root buffers at the south-west corner to the first buffers of each tree
# carries double width and double spacing.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
puts "tree builder rules cleared: $cleared"
create_ndr -name clock_trunk -width {met2 0.28 met3 0.60 met4 0.60} \
    -spacing {met2 0.28 met3 0.60 met4 0.60}
set trunk_nets 0
foreach inst [[ord::get_db_block] getInsts] {
    set leaf [lindex [split [$inst getName] /] end]
    if {![regexp {^clock_(root|half_root|quarter_root)[0-9]*$} $leaf]} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    assign_ndr -ndr clock_trunk -net [$net getName]
    puts "clock trunk net [$net getName] from [$inst getName]"
    incr trunk_nets
}
if {$trunk_nets != 3} {
    error "expected the trunks of three root buffers, found $trunk_nets"
}
puts "clock trunk nets: $trunk_nets"

# ============================================================================
# Global routing
# ============================================================================

# met1 and met2 lose most of their tracks to cell pins and the SRAM pin
# rows, so the router keeps their spare capacity for the detailed router.
set_global_routing_layer_adjustment met1 $::env(GRT_ADJUST_MET1)
set_global_routing_layer_adjustment met2 $::env(GRT_ADJUST_MET2)
set_global_routing_layer_adjustment met3 $::env(GRT_ADJUST_MET3)
set_global_routing_layer_adjustment met4 $::env(GRT_ADJUST_MET4)

pin_access
global_route -congestion_iterations 15 -allow_congestion -verbose \
    -congestion_report_file [file join $::env(REPORTS_DIR) 5_1_congestion.rpt]
save_stage 5_1_grt_initial

# ============================================================================
# Repair with routed estimates
# ============================================================================

estimate_parasitics -global_routing
report_clock_latencies 5_1_grt_latency
set root_masters [root_cell_masters]
repair_electrical
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp \
    -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -max_utilization $::env(MAX_UTILIZATION)
restore_root_cell_masters $root_masters
global_route -start_incremental
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file [file join $::env(REPORTS_DIR) 5_1_congestion_repair.rpt]

# ============================================================================
# Antennas
# ============================================================================

# Antennas are repaired after detailed routing, on the real wires. Repaired
# here, every round of diodes reran global routing incrementally, which
# with the overflow that stays at the SRAM pins went into rounds of extra
# iterations (more than 35 minutes for the first round).
check_placement -verbose
check_antennas -report_file [file join $::env(REPORTS_DIR) 5_1_antennas.rpt]
global_connect

estimate_parasitics -global_routing
report_design_area
set findings [report_stage_timing 5_1_grt]
report_clock_latencies 5_1_grt_latency_final
write_guides [stage_file route.guide]
save_stage 5_1_grt_repaired
check_stage 5_1_grt $findings
save_stage 5_1_grt
write_sdc -no_timestamp [stage_file 5_1_grt.sdc]
