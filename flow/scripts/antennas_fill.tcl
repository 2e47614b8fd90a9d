# ============================================================================
# antennas_fill.tcl
# Antenna repair on the routed wires, and fill
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/stage_checks.tcl
source $::env(FLOW_SCRIPTS)/route_checks.tcl

set ::clock_tree_built 1
load_stage [stage_file 5_2_route_drt.odb]
free_scan_enable

# scan_en holds still while the core runs, so from global routing on its
# paths to the scan enables get no budget beyond the clock edge and stay
# out of the repair.
set_input_delay {*}[at_mean_arrival clk_core] -max 0.000 [get_ports scan_en]

# ============================================================================
# Antennas
# ============================================================================

# Each round reruns the detailed router on the changed nets, with the
# threads and seed of the detailed routing stage.
set_thread_count $::env(ROUTE_THREADS)

set drc_report [file join $::env(REPORTS_DIR) 5_2_route_drc_antennas.rpt]
set route_args [list -output_drc $drc_report \
    -output_maze [file join $::env(RESULTS_DIR) maze_antennas.log] \
    -or_seed $::env(OR_SEED) -drc_report_iter_step 5 -verbose 1]

# Antennas that the first pass leaves get diodes and another pass, for at
# most ANTENNA_ROUNDS rounds. Repair allows congestion: otherwise it marks
# the guides of nets that it routes again through an overflowed tile, and
# the router stops on them at the end of pin access (DRT-0352).
set log_file [stage_log 5_3_antennas_fill]
for {set round 0} {$round < $::env(ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
    repair_antennas -ratio_margin 30 -allow_congestion

    # The router reads a routed wire back at the default width, whatever
    # its rule. In run 10 this pass rerouted the clk_quarter trunk (net324,
    # clock_trunk rule) largely on met1 and met2 and left it in two pieces
    # at 0 violations, so the wires under a rule come off and are routed
    # whole again.
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            puts "router: wire of [$net getName] taken off, rule [[$net getNonDefaultRule] getName]"
        }
    }
    route_taking_off_blocked_nets $route_args $log_file
    if {[set violations [router_violations $drc_report]]} {
        error "the antenna round's router ended with $violations violations ($drc_report)"
    }
}
check_antennas -report_file [file join $::env(REPORTS_DIR) 5_2_antennas.rpt]

set opens [routing_opens [file join $::env(REPORTS_DIR) 5_2_route_opens.rpt]]
if {[llength $opens]} {
    error "[llength $opens] nets are open after the antenna rounds: [lrange $opens 0 9]"
}
save_stage 5_2_route

# ============================================================================
# Fill
# ============================================================================

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The database is saved before extraction. extract_parasitics re-encodes
# the routed wires and drops the router's patches: all 7,332 of run 09's
# detailed routing database (4,643 on met3) were gone after it. Run 09's
# final database was saved after extraction, and its GDS held 2,210 met3
# shapes under the minimum area and 8 met1 width errors, where the router
# had ended at 0 violations.
report_design_area
save_stage 5_3_route_filled
save_stage 5_route
write_sdc -no_timestamp [stage_file 5_route.sdc]

# The stage report reads parasitics extracted from the routed wires with the
# kit's nominal rules at both corners; the sign-off run extracts each corner
# with its own rules. Nothing is saved after this.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
set findings [report_stage_timing 5_route]
check_stage 5_route $findings
