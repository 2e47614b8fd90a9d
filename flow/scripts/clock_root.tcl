# ============================================================================
# clock_root.tcl
# Dividers and clock muxes at the south-west corner
# ============================================================================

# The clk_core pin, its input buffer, both dividers and their clock muxes sit
# together at the south-west corner, so the three core-derived trees start
# from one point. They are held there through global placement, which then
# draws the dividers' own logic to them, and are legalized with the rest.
set block   [ord::get_db_block]
set core    [$block getCoreArea]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x  [expr {[$pin_box xMin] + [ord::microns_to_dbu 4.0]}]
set root_y  [expr {[$core yMin] + [ord::microns_to_dbu 4.0]}]

set clock_root_cells {}
set offset [ord::microns_to_dbu 12.0]
foreach mux_name {u_clock_reset/u_half_mux/u_cell u_clock_reset/u_quarter_mux/u_cell} {
    set mux [$block findInst $mux_name]
    if {$mux eq "NULL"} {
        error "clock mux $mux_name is missing"
    }
    set divider NULL
    foreach pin [[[$mux findITerm A0] getNet] getITerms] {
        if {[$pin isOutputSignal]} {
            set divider [$pin getInst]
        }
    }
    if {$divider eq "NULL" || [$divider findITerm CLK] eq "NULL"} {
        error "clock mux $mux_name has no divider flop on A0"
    }
    $divider setLocation [expr {$root_x + $offset}] $root_y
    $mux setLocation [expr {$root_x + $offset}] [expr {$root_y + [ord::microns_to_dbu 8.16]}]
    lappend clock_root_cells $divider $mux
    set offset [expr {$offset + [ord::microns_to_dbu 14.0]}]
}
foreach inst $clock_root_cells {
    $inst setPlacementStatus FIRM
}
