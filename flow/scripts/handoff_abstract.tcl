# ============================================================================
# handoff_abstract.tcl
# Abstract LEF and power netlist, with the LEF read back
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl

set design   $::env(DESIGN_NAME)
set odb_file [stage_file 6_final.odb]
if {![file isfile $odb_file]} {
    error "missing input: $odb_file"
}
file mkdir $::env(HANDOFF_DIR)

read_db $odb_file
set block [ord::get_db_block]

set lef_file [file join $::env(HANDOFF_DIR) $design.lef]
write_abstract_lef -bloat_occupied_layers $lef_file
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) [file join $::env(HANDOFF_DIR) ${design}_pg.v]

# ============================================================================
# Read-back
# ============================================================================

# The abstract goes in as a library beside the block it was written from,
# and must carry the die size, every port with its direction, use and
# shapes, and obstructions on the signal layers.
read_lef -library $lef_file
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "$lef_file holds no macro $design"
}

set problems {}
set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    lappend problems "size [$master getWidth] x [$master getHeight] against the die [$die dx] x [$die dy] (database units)"
}
if {[$master getType] ne "BLOCK"} {
    lappend problems "class [$master getType], not BLOCK"
}

set ports 0
foreach bterm [$block getBTerms] {
    incr ports
    set name  [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        lappend problems "no pin $name"
        continue
    }
    if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
        lappend problems "pin $name is [$mterm getIoType] [$mterm getSigType], port is [$bterm getIoType] [$bterm getSigType]"
    }
    if {![llength [$mterm getMPins]]} {
        lappend problems "pin $name has no shape"
    }
}
if {[llength [$master getMTerms]] != $ports} {
    lappend problems "[llength [$master getMTerms]] pins for $ports ports"
}

set blocked {}
foreach box [$master getObstructions] {
    lappend blocked [[$box getTechLayer] getName]
}
foreach layer {met1 met2 met3 met4} {
    if {$layer ni $blocked} {
        lappend problems "no obstruction on $layer"
    }
}

if {[llength $problems]} {
    error "abstract read-back of $lef_file: [join $problems {; }]"
}
puts "abstract $lef_file read back: [$master getWidth] x [$master getHeight] units, $ports pins, obstructions on [join [lsort -unique $blocked] {, }]"
