# ============================================================================
# map_reset_address_cleared.tcl
# Failing case of scripts/map_reset_check.tcl: cleared flop on addr0
# ============================================================================

# Moves addr0[3] of module map copy B onto the output of a module map flop
# that the core reset clears asynchronously, writes the database to
# CASE_RESULT, and names the flop.

read_db $::env(CASE_ODB)
set block [ord::get_db_block]

set source NULL
foreach inst [$block getInsts] {
    if {[string match u_module_map/* [$inst getName]] &&
        [regexp {^sky130_fd_sc_hd__s?df[rb]} [[$inst getMaster] getName]]} {
        set source $inst
        break
    }
}
if {$source eq "NULL"} {
    error "no asynchronously cleared flop in the module map of $::env(CASE_ODB)"
}

set copy [$block findInst u_module_map/u_copy_b/u_macro]
if {$copy eq "NULL"} {
    error "no module map copy B in $::env(CASE_ODB)"
}
set address [$copy findITerm {addr0[3]}]
$address disconnect
$address connect [[$source findITerm Q] getNet]
puts "addr0\[3\] of [$copy getName] now on the Q net of [$source getName] ([[$source getMaster] getName])"
write_db $::env(CASE_RESULT)
