# ============================================================================
# route_checks.tcl
# Opens in the routed wires of signal nets
# ============================================================================

# Pieces of one net's wire and pins that touch on a layer, as lists of the
# pin names in each piece. A via joins its layers. Shapes are binned on a
# 5 um grid so that a long clock net costs no more than its neighbourhoods.
proc wire_pieces {net} {
    set shapes {}
    set owners {}
    set owner  0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set paths [odb::dbWirePathItr]
        set path  [odb::dbWirePath]
        set step  [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $step]} {
                set shape [$step cget -shape]
                if {![$shape isVia]} {
                    lappend shapes [list [[$shape getTechLayer] getName] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    lappend owners $owner
                    incr owner
                    continue
                }
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set point [$step cget -point]
                set x [$point getX]
                set y [$point getY]
                foreach box [$via getBoxes] {
                    lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] \
                        [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    lappend owners $owner
                }
                incr owner
            }
        }
    }

    set pins {}
    foreach iterm [$net getITerms] {
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            lappend owners $owner
        }
        dict set pins $owner [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        incr owner
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
                    [$box xMax] [$box yMax]]
                lappend owners $owner
            }
        }
        dict set pins $owner [$bterm getName]
        incr owner
    }

    # Union of touching shapes
    for {set i 0} {$i < $owner} {incr i} {
        set parent($i) $i
    }
    set bin 5000
    foreach shape $shapes item $owners {
        lassign $shape layer x0 y0 x1 y1
        for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                set key $layer,$bx,$by
                if {[info exists bins($key)]} {
                    foreach other $bins($key) {
                        lassign $other ox0 oy0 ox1 oy1 other_item
                        if {$x0 <= $ox1 && $ox0 <= $x1 && $y0 <= $oy1 && $oy0 <= $y1} {
                            set a $item
                            while {$parent($a) != $a} {
                                set a $parent($a)
                            }
                            set b $other_item
                            while {$parent($b) != $b} {
                                set b $parent($b)
                            }
                            set parent($a) $b
                        }
                    }
                }
                lappend bins($key) [list $x0 $y0 $x1 $y1 $item]
            }
        }
    }

    set pieces [dict create]
    dict for {item name} $pins {
        set root $item
        while {$parent($root) != $root} {
            set root $parent($root)
        }
        dict lappend pieces $root $name
    }
    return [dict values $pieces]
}

# Signal nets with two or more pins whose wire leaves them in more than one
# piece, written to a report. Returns the names of those nets.
proc routing_opens {report} {
    set opens {}
    set checked 0
    set handle [open $report w]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net isConnectedByAbutment]} {
            continue
        }
        if {[$net getITermCount] + [$net getBTermCount] < 2} {
            continue
        }
        incr checked
        set pieces [wire_pieces $net]
        if {[llength $pieces] > 1} {
            lappend opens [$net getName]
            puts $handle "[$net getName]: [llength $pieces] pieces"
            foreach piece $pieces {
                puts $handle "  [lrange $piece 0 7][expr {[llength $piece] > 8 ? " ..." : ""}]"
            }
        }
    }
    puts $handle "$checked nets checked, [llength $opens] open"
    close $handle
    puts "routing opens: $checked nets checked, [llength $opens] open[expr {[llength $opens] ? ": [lrange $opens 0 9]" : ""}]"
    return $opens
}

# Violations in a report that the detailed router wrote with -output_drc,
# one "violation type:" line each. The router ends a pass with violations
# left and no error: in run 17's trial of an antenna round on run 16d's
# routed database it stopped at 400 (324 shorts) after 64 iterations, and
# the stage had saved the database. A missing report or a line that is
# neither a violation nor one of its fields stops the check.
proc router_violations {report} {
    if {![file isfile $report]} {
        error "router violations: no report $report"
    }
    set handle [open $report r]
    set count 0
    set types [dict create]
    foreach line [split [read $handle] \n] {
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            incr count
            dict incr types [string trim $type]
        } elseif {[string trim $line] ne "" && ![regexp {^\s+(srcs|bbox|comment):?} $line]} {
            close $handle
            error "router violations: unparsed line in $report: $line"
        }
    }
    close $handle
    puts "router violations: $count in [file tail $report][expr {$count ? " ($types)" : ""}]"
    return $count
}
