# ============================================================================
# pdn.tcl
# Power grid, SRAM grids and west and east feed pins
# ============================================================================

# Supply nets
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# met1 rails, met4 vertical and met5 horizontal straps. The met5 straps run
# to the die's west and east edges, where the chip grid joins them.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.60 -pitch 27.20 -offset 13.60 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ============================================================================
# SRAM grids
# ============================================================================

# The core's met5 straps cross every SRAM, which blocks met1 to met4 only,
# and drop onto the vccd1 and vssd1 rings on met4 at both macro edges.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MX MY R180} \
    -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# ============================================================================
# Feed pins
# ============================================================================

# Pins cover only the last 3 um of each met5 strap at the west and east die
# edges, so the grid is fed there and nowhere else.
set block   [ord::get_db_block]
set die     [$block getDieArea]
set met5    [[ord::get_db_tech] findLayer met5]
set feed    [ord::microns_to_dbu 3.0]
foreach net_name {VDD VSS} {
    set net  [$block findNet $net_name]
    set port [$block findBTerm $net_name]
    if {$port eq "NULL"} {
        set port [odb::dbBTerm_create $net $net_name]
    }
    foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
    }
    $port setSigType [$net getSigType]
    $port setIoType INOUT
    set feeds 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] ne $met5 || [$box isVia]} {
                continue
            }
            foreach {edge x0 x1} [list west [$die xMin] [expr {[$die xMin] + $feed}] \
                                       east [expr {[$die xMax] - $feed}] [$die xMax]] {
                if {[$box xMin] <= $x0 && [$box xMax] >= $x1} {
                    set pin [odb::dbBPin_create $port]
                    odb::dbBox_create $pin $met5 $x0 [$box yMin] $x1 [$box yMax]
                    $pin setPlacementStatus FIRM
                    incr feeds
                }
            }
        }
    }
    if {$feeds == 0} {
        error "$net_name has no met5 strap at the die edges"
    }
    puts "$net_name feed pins: $feeds"
}
