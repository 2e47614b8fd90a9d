# ============================================================================
# pins.tcl
# Pin placement by side and interface
# ============================================================================

set block  [ord::get_db_block]
set die    [$block getDieArea]
set die_x  [ord::dbu_to_microns [$die xMax]]
set die_y  [ord::dbu_to_microns [$die yMax]]
set core   [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_h [ord::dbu_to_microns [$core dy]]

# Places ports in the given order along one side, from a start position
# counted from the core's south-west corner, on the track grid of the side's
# layer: met3 rows on the west and east sides, met2 columns on the others.
proc place_pin_row {side ports start pitch} {
    global die_x die_y core_x core_y
    set position [expr {$start}]
    foreach port $ports {
        if {![llength [get_ports -quiet $port]]} {
            error "port $port is missing"
        }
        switch $side {
            west  { set layer met3; set size {2.0 0.3}; set x 1.0; set y [expr {$core_y + $position}] }
            east  { set layer met3; set size {2.0 0.3}; set x [expr {$die_x - 1.0}]; set y [expr {$core_y + $position}] }
            south { set layer met2; set size {0.28 2.0}; set x [expr {$core_x + $position}]; set y 1.0 }
            north { set layer met2; set size {0.28 2.0}; set x [expr {$core_x + $position}]; set y [expr {$die_y - 1.0}] }
        }
        if {$layer eq "met3"} {
            set y [expr {0.34 + 0.68 * round(($y - 0.34) / 0.68)}]
        } else {
            set x [expr {0.23 + 0.46 * round(($x - 0.23) / 0.46)}]
        }
        place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size \
            -force_to_die_boundary -placed_status
        set position [expr {$position + $pitch}]
    }
}

proc bus {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# ============================================================================
# West: hit streams, 0 to 7 from south to north, and clk_half_out
# ============================================================================

# Each stream takes an eighth of the core height, its 17 pins 4.08 um apart
# (six met3 tracks) around the middle of its band.
set band [expr {$core_h / 8}]
for {set stream 0} {$stream < 8} {incr stream} {
    set ports [concat "hit_valid\[$stream\]" [bus hit_data [expr {16 * $stream}] [expr {16 * $stream + 15}]]]
    place_pin_row west $ports [expr {$band * ($stream + 0.5) - 8 * 4.08}] 4.08
}
place_pin_row west clk_half_out [expr {$core_h / 2}] 0.0

# ============================================================================
# South: clock and resets at the south-west corner, scan, seed port
# ============================================================================

place_pin_row south [concat clk_core rst_core_n scan_en test_mode [bus scan_in 0 7] [bus scan_out 0 7]] 20.0 10.0
place_pin_row south [concat seed_valid seed_ready [bus seed_data 0 31]] [expr {2510.0 - 33 * 9.2 / 2}] 9.2

# ============================================================================
# East: uplink, with clk_quarter_out in its middle
# ============================================================================

place_pin_row east [concat [bus up_data 0 31] clk_quarter_out up_valid [bus up_data 32 63]] \
    [expr {$core_h / 2 - 65 * 4.08 / 2}] 4.08

# ============================================================================
# North: register ring above module map copy B
# ============================================================================

place_pin_row north [concat clk_ring rst_ring_n ring_in_valid [bus ring_in_data 0 7] \
    ring_out_valid [bus ring_out_data 0 7]] [expr {1907.0 - 19 * 9.2 / 2}] 9.2

foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND} && ![llength [$port getBPins]]} {
        error "port [$port getName] has no place"
    }
}
