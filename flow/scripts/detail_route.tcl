# ============================================================================
# detail_route.tcl
# Detailed routing
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/stage_checks.tcl
source $::env(FLOW_SCRIPTS)/route_checks.tcl
source $::env(FLOW_SCRIPTS)/macro_guides.tcl

set ::clock_tree_built 1
load_stage [stage_file 5_1_grt.odb]
free_scan_enable

# scan_en holds still while the core runs, so from global routing on its
# paths to the scan enables get no budget beyond the clock edge and stay
# out of the repair.
set_input_delay {*}[at_mean_arrival clk_core] -max 0.000 [get_ports scan_en]

# ============================================================================
# Detailed routing
# ============================================================================

# Detailed routing takes most of the run, so it is a stage of its own that
# saves its database before antennas and fill, and it gets threads of its own,
# pinned so that the result repeats. The routing layers are those that
# set_routing_layers gave when the stage was loaded (met1 to met4).
set_thread_count $::env(ROUTE_THREADS)

# SRAM output pin nets that the global router took round
set detours [macro_output_detours]
foreach net $detours {
    straight_guides $net
}
puts "detailed routing: [llength $detours] SRAM output pin nets on straight guides"

set drc_report [file join $::env(REPORTS_DIR) 5_2_route_drc.rpt]
set route_args [list -output_drc $drc_report \
    -output_maze [file join $::env(RESULTS_DIR) maze.log] \
    -or_seed $::env(OR_SEED) -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
# The router ends with violations left and no error, so its count stops
# the stage before the database is saved.
if {[set violations [router_violations $drc_report]]} {
    error "detailed routing ended with $violations violations ($drc_report)"
}

# ============================================================================
# Antenna rounds in the router's own session
# ============================================================================

# The nets over the antenna ratio after detailed routing get diodes (or
# jumpers), and the router runs again in this session. The router keeps
# its own copy of the routed block between calls, so the second call
# routes the changed nets and their neighbourhoods, where a router started
# from the saved database routes the whole block again from its guides:
# such a round on run 24's routed database had not ended after 20 minutes
# and stood at 1,143 violations. The database of the first pass is saved
# first, so that the round's result can be set beside it.
if {$::env(DRT_ANTENNA_ROUNDS) > 0} {
    save_stage 5_2_route_drt_first
    check_antennas -report_file [file join $::env(REPORTS_DIR) 5_2_antennas_first.rpt]
}
set log_file [stage_log 5_2_route]
for {set round 0} {$round < $::env(DRT_ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
    repair_antennas -ratio_margin $::env(DRT_ANTENNA_MARGIN) -allow_congestion
    set retries [route_taking_off_blocked_nets $route_args $log_file]
    puts "detailed routing: antenna round [expr {$round + 1}] routed with $retries restarts"
    if {[set violations [router_violations $drc_report]]} {
        error "the antenna round's router ended with $violations violations ($drc_report)"
    }
}
save_stage 5_2_route_drt
