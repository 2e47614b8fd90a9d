# ============================================================================
# clock_late_port_registers.tcl
# Built clock tree with two port registers clocked late
# ============================================================================

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_db $::env(CASE_ODB)

# Two delay cells between a register's tree leaf and its clock pin, about
# 0.8 ns at the fast corner and 2 ns at the slow one
proc delay_clock {clock_pin label} {
    set instance [sta::sta_to_db_inst [$clock_pin instance]]
    set location [lmap coordinate [$instance getLocation] {ord::dbu_to_microns $coordinate}]
    foreach stage {0 1} {
        insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins $clock_pin -location $location \
            -buffer_name ${label}_delay_$stage -net_name ${label}_clock_$stage
    }
}

# Stream 0 valid register
# It leaves the clk_half skew group and the clk_half_out window.
set hit_pins {}
foreach pin [get_fanout -from [get_ports {hit_valid[0]}] -endpoints_only -flat] {
    if {![$pin is_top_level_port]} {
        lappend hit_pins {*}[get_pins -of_objects [$pin instance] -filter "is_register_clock"]
    }
}
if {[llength $hit_pins] != 1} {
    error "hit_valid\[0\] reaches [llength $hit_pins] registers, not one"
}
delay_clock [lindex $hit_pins 0] late_hit_valid

# Uplink valid register
# It leaves the clk_quarter skew group, the clk_quarter_out window and the
# skew limit of its path from clk_core.
set uplink_pins [get_fanin -to [get_ports up_valid] -startpoints_only -flat]
if {[llength $uplink_pins] != 1} {
    error "up_valid has [llength $uplink_pins] source registers, not one"
}
delay_clock [lindex $uplink_pins 0] late_up_valid

write_db $::env(CASE_RESULT)
