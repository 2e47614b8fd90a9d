# ============================================================================
# floorplan_bad.tcl
# Floorplan that breaks every rule of the check
# ============================================================================

set block [ord::get_db_block]

proc sram_at {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
            $inst setPlacementStatus PLACED
            return $inst
        }
    }
    error "no SRAM matches $pattern"
}

# Lane 1 moves 50 um west, into the 60 um channel rule
set lane [sram_at *g_lane?1?.u_hit_buffer*]
lassign [$lane getOrigin] x y
$lane setOrigin [expr {$x - 50000}] $y

# The window table moves 5 um above the core edge and off the grid
set table [sram_at *u_window_table*]
lassign [$table getOrigin] x y
$table setOrigin [expr {$x + 3}] [expr {[[$block getCoreArea] yMin] + 5000}]

# Module map copy B turns by 90 degrees
[sram_at *u_module_map*u_copy_b*] setOrient R90

# A hit pin moves to the east edge
set die_x [ord::dbu_to_microns [[$block getDieArea] xMax]]
place_pin -pin_name {hit_valid[0]} -layer met3 -location [list [expr {$die_x - 1.0}] 880.34] \
    -pin_size {2.0 0.3} -placed_status
