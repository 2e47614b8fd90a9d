# ============================================================================
# check_floorplan.tcl
# Floorplan, pin and routing layer targets of a database
# ============================================================================

read_db $::env(CHECK_ODB)

set block    [ord::get_db_block]
set die      [$block getDieArea]
set core     [$block getCoreArea]
set grid     [[ord::get_db_tech] getManufacturingGrid]
set failures 0

proc judge {passed message} {
    global failures
    if {$passed} {
        puts "PASS  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# ============================================================================
# Utilization
# ============================================================================

# Standard cells with taps and ties, without fill and decap, plus macros,
# over the core area
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match "*__fill_*" [$master getName]] || [string match "*__decap_*" [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
set target      $::env(UTILIZATION_TARGET)
set tolerance   $::env(UTILIZATION_TOLERANCE)
judge [expr {abs($utilization - $target) <= $tolerance}] \
    [format "utilization %.2f%% against %.1f%% +/- %.1f points" $utilization $target $tolerance]

# ============================================================================
# Macros
# ============================================================================

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# Sides of a macro that carry connected signal pins
proc pin_sides {inst} {
    set box   [$inst getBBox]
    set reach [ord::microns_to_dbu 2.0]
    set sides {}
    foreach pin [$inst getITerms] {
        if {[$pin getNet] eq "NULL" || [[$pin getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_box [$pin getBBox]
        if {[$pin_box xMin] - [$box xMin] <= $reach} { lappend sides west }
        if {[$box xMax] - [$pin_box xMax] <= $reach} { lappend sides east }
        if {[$pin_box yMin] - [$box yMin] <= $reach} { lappend sides south }
        if {[$box yMax] - [$pin_box yMax] <= $reach} { lappend sides north }
    }
    return [lsort -unique $sides]
}

set keep_out [ord::microns_to_dbu 14.0]
set spacing  [ord::microns_to_dbu 60.0]
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    lassign [$inst getOrigin] x y
    set sides [pin_sides $inst]

    judge [expr {[$inst getOrient] in {R0 MX MY R180}}] "$name orientation [$inst getOrient]"
    judge [expr {$x % $grid == 0 && $y % $grid == 0 && [$box xMax] % $grid == 0 && [$box yMax] % $grid == 0}] \
        "$name on the [um $grid] um manufacturing grid at ([um $x], [um $y])"

    foreach {side gap} [list west  [expr {[$box xMin] - [$core xMin]}] \
                             east  [expr {[$core xMax] - [$box xMax]}] \
                             south [expr {[$box yMin] - [$core yMin]}] \
                             north [expr {[$core yMax] - [$box yMax]}]] {
        if {$gap == 0} {
            judge [expr {$side ni $sides}] "$name flush with the core's $side edge, no pins on that side"
        } else {
            judge [expr {$gap >= $keep_out}] [format "%s %.2f um from the core's %s edge (14 um or flush)" $name [um $gap] $side]
        }
    }
}

# Spacing between macros, and the width of every channel between two macro
# edges that face each other and carry pins
for {set first 0} {$first < [llength $macros]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set a [lindex $macros $first]
        set b [lindex $macros $second]
        set a_box [$a getBBox]
        set b_box [$b getBBox]
        set dx [expr {max(0, max([$a_box xMin], [$b_box xMin]) - min([$a_box xMax], [$b_box xMax]))}]
        set dy [expr {max(0, max([$a_box yMin], [$b_box yMin]) - min([$a_box yMax], [$b_box yMax]))}]
        set distance [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
        judge [expr {$distance >= $spacing}] \
            [format "%s to %s %.2f um apart (60 um)" [$a getName] [$b getName] [um [expr {round($distance)}]]]

        set facing {}
        if {$dy == 0 && $dx > 0} {
            set facing [expr {[$a_box xMin] < [$b_box xMin] ? {east west} : {west east}}]
            set gap $dx
        } elseif {$dx == 0 && $dy > 0} {
            set facing [expr {[$a_box yMin] < [$b_box yMin] ? {north south} : {south north}}]
            set gap $dy
        }
        if {$facing ne "" && $gap < [ord::microns_to_dbu 150.0]} {
            set pins [expr {[lindex $facing 0] in [pin_sides $a] || [lindex $facing 1] in [pin_sides $b]}]
            if {$pins} {
                judge [expr {$gap >= $spacing}] \
                    [format "channel with pins between %s and %s %.2f um wide (60 um)" [$a getName] [$b getName] [um $gap]]
            }
        }
    }
}

# ============================================================================
# Pins
# ============================================================================

#   side    ports
set pin_sides {
    west    {hit_* clk_half_out}
    south   {clk_core rst_core_n scan_* test_mode seed_*}
    east    {up_* clk_quarter_out}
    north   {clk_ring rst_ring_n ring_*}
}

set misplaced 0
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    set expected ""
    foreach {side patterns} $pin_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name] && $expected eq ""} {
                set expected $side
            }
        }
    }
    set actual {}
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box xMin] == [$die xMin]} { lappend actual west }
            if {[$box xMax] == [$die xMax]} { lappend actual east }
            if {[$box yMin] == [$die yMin]} { lappend actual south }
            if {[$box yMax] == [$die yMax]} { lappend actual north }
            set layer [[$box getTechLayer] getName]
            if {$layer ni {met1 met2 met3 met4}} {
                judge 0 "$name pin on $layer, outside met1 to met4"
                incr misplaced
            }
        }
    }
    set actual [lsort -unique $actual]
    if {$expected eq ""} {
        judge 0 "$name has no side in the floorplan"
        incr misplaced
    } elseif {$actual ne $expected} {
        judge 0 "$name on side '$actual', expected $expected"
        incr misplaced
    }
}
if {!$misplaced} {
    judge 1 "every signal pin on its side and on met1 to met4"
}

# ============================================================================
# Routing layers
# ============================================================================

judge [expr {$::env(MIN_ROUTING_LAYER) eq "met1" && $::env(MAX_ROUTING_LAYER) eq "met4"}] \
    "signal routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (met1 to met4)"
judge [expr {$::env(MIN_CLK_ROUTING_LAYER) in {met1 met2 met3 met4} && $::env(MAX_ROUTING_LAYER) eq "met4"}] \
    "clock routing layers $::env(MIN_CLK_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (within met1 to met4)"

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures failures"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
