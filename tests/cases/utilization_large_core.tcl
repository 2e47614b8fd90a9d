# ============================================================================
# utilization_large_core.tcl
# Placed database on a core grown by a tenth
# ============================================================================

read_db $::env(CASE_ODB)

# Die and core grow by 10% in each direction from their SW corner, so the
# same cells and macros fill about 38% of the core.
set block [ord::get_db_block]
foreach {area setter} {getDieArea setDieArea getCoreArea setCoreArea} {
    set box [$block $area]
    set x   [$box xMin]
    set y   [$box yMin]
    $block $setter [odb::new_Rect $x $y [expr {$x + round(1.1 * [$box dx])}] [expr {$y + round(1.1 * [$box dy])}]]
}

write_db $::env(CASE_RESULT)
