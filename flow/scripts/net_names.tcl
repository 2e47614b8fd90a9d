# ============================================================================
# net_names.tcl
# Nets renamed apart from cells of the same name
# ============================================================================

# The scan enable tile buffers and their nets share names
# (scan_enable_tile_N). A SPEF that OpenROAD writes then maps both to the
# same name, and reading it back takes the net's internal nodes for pins of
# the cell: on run 17's routed database 132 of those nets were read with no
# or partial parasitics (STA-1652). The same nets stop a Verilog netlist.
# Each such net takes the suffix _net. finish.tcl renames the same way, and
# finds nothing left to rename once this has run. Returns the count.
proc rename_nets_apart_from_cells {} {
    set block   [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] ne "NULL"} {
            $net rename ${name}_net
            incr renamed
        }
    }
    return $renamed
}
