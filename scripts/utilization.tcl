# ============================================================================
# utilization.tcl
# Cell and macro utilization of the core
# ============================================================================

read_db $::env(UTILIZATION_ODB)

set block [ord::get_db_block]

# ============================================================================
# Cell areas by class
# ============================================================================

# Fill and decap cells carry supply pins only, so they are told apart from
# logic by their pins. Taps have none either and stay in.
proc cell_class {master} {
    if {[$master isBlock]} {
        return macro
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        return tap
    }
    set inputs  0
    set outputs 0
    foreach terminal [$master getMTerms] {
        if {[$terminal getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$terminal getIoType] eq "OUTPUT"} {
            incr outputs
        } else {
            incr inputs
        }
    }
    if {$inputs + $outputs == 0} {
        return filler
    }
    if {$inputs == 0} {
        return tie
    }
    return logic
}

set classes {logic tap tie macro filler}
foreach class $classes {
    set count($class) 0
    set area($class)  0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class  [cell_class $master]
    incr count($class)
    set area($class) [expr {$area($class) + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set core        [$block getCoreArea]
set die         [$block getDieArea]
set core_width  [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set die_width   [ord::dbu_to_microns [$die dx]]
set die_height  [ord::dbu_to_microns [$die dy]]
set core_area   [expr {$core_width * $core_height}]
set die_area    [expr {$die_width * $die_height}]

if {$count(logic) == 0 || $count(macro) == 0 || $core_area <= 0.0} {
    puts "Error: [$block getName] has $count(logic) logic cells, $count(macro) macros and a core of $core_area um2"
    puts "UTILIZATION CHECK FAIL"
    exit 1
}

set counted     [expr {$area(logic) + $area(tap) + $area(tie) + $area(macro)}]
set utilization [expr {100.0 * $counted / $core_area}]

# ============================================================================
# Report
# ============================================================================

puts "Utilization of [$block getName] in $::env(UTILIZATION_ODB)"
puts ""
puts [format "%-28s %8s %14s" "Class" "Cells" "Area (um2)"]
puts [format "%-28s %8d %14.1f" "Logic and clock cells"        $count(logic)  $area(logic)]
puts [format "%-28s %8d %14.1f" "Taps"                         $count(tap)    $area(tap)]
puts [format "%-28s %8d %14.1f" "Ties"                         $count(tie)    $area(tie)]
puts [format "%-28s %8d %14.1f" "Macros"                       $count(macro)  $area(macro)]
puts [format "%-28s %8d %14.1f" "Counted"                      [expr {$count(logic) + $count(tap) + $count(tie) + $count(macro)}] $counted]
puts [format "%-28s %8d %14.1f" "Fill and decap, not counted"  $count(filler) $area(filler)]
puts ""
puts [format "%-28s %10.2f x %10.2f um  %14.1f um2" "Core" $core_width $core_height $core_area]
puts [format "%-28s %10.2f x %10.2f um  %14.1f um2" "Die"  $die_width  $die_height  $die_area]
puts [format "%-28s %10.2f %%" "Utilization" $utilization]

# ============================================================================
# Verdict
# ============================================================================

# The target applies at the first placement only. Without one, the figures
# are reported.
if {![info exists ::env(UTILIZATION_TARGET)] || $::env(UTILIZATION_TARGET) eq ""} {
    puts [format "%-28s %s" "Target" "none, figures reported"]
    puts "UTILIZATION CHECK PASS"
    exit 0
}

set target    $::env(UTILIZATION_TARGET)
set tolerance $::env(UTILIZATION_TOLERANCE)
set error     [expr {$utilization - $target}]
puts [format "%-28s %10.2f %% +/- %.2f points, off by %+.2f" "Target" $target $tolerance $error]
if {abs($error) > $tolerance} {
    puts "UTILIZATION CHECK FAIL"
    exit 1
}
puts "UTILIZATION CHECK PASS"
