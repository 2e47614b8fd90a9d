# ============================================================================
# eco_extract.tcl
# Parasitics of each corner for the timing ECO
# ============================================================================

# extract_parasitics re-encodes the routed wires and drops the router's
# patches, so it runs in a session of its own that saves no database. The
# stage runs it on the routed database before the round, and again on its
# own result (ECO_EXTRACT_INPUT and ECO_EXTRACT_STEM).

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/net_names.tcl

set input [expr {[info exists ::env(ECO_EXTRACT_INPUT)] ? $::env(ECO_EXTRACT_INPUT) : "5_route.odb"}]
set stem  [expr {[info exists ::env(ECO_EXTRACT_STEM)] ? $::env(ECO_EXTRACT_STEM) : "5_4_eco_routed"}]

set start [clock seconds]
read_db [stage_file $input]
set_layers
puts "eco: [rename_nets_apart_from_cells] nets renamed apart from cells"

# Antennas of the wires as read, ahead of extraction. The stage's antenna
# rounds stop once the result has no more violating nets than the routed
# database.
set antenna_nets [check_antennas -report_file [file join $::env(REPORTS_DIR) ${stem}_antennas.rpt]]
set handle [open [stage_file ${stem}_antennas.txt] w]
puts $handle "antenna_nets $antenna_nets"
close $handle
puts "eco: $antenna_nets nets over the antenna ratio in $input"

# The cuts take the kit's resistances, which the technology LEF leaves out.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Slow with the maximum RC rules, fast with the minimum ones
set rule_files [dict create slow max fast min]
define_process_corner -ext_model_index 0 X
foreach corner $::env(CORNERS) {
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rule_files $corner].calibre
    extract_parasitics -ext_model_file $rules
    write_spef [stage_file ${stem}_$corner.spef]
    puts "eco: $corner parasitics of $input in [stage_file ${stem}_$corner.spef]"
}
puts "eco: antenna check and extraction of $input took [expr {[clock seconds] - $start}] s"
