# ============================================================================
# clock_leaves.tcl
# Leaf buffers beside their clock pins
# ============================================================================

# The tree builder leaves some clock pins far from the buffer that drives
# them. On run 15's tree stage (placement parasitics, slow corner), 191 of
# 9,793 clock pins lay more than 150 um from their leaf buffer: the macro
# tree's leaves each drove two to four SRAM clock pins up to 1,007 um apart
# (0.81 ns of slew at the lane 0 and lane 1 hit buffers' clk0 and clk1),
# the event packer's gated leaves stood about 550 um from all ten or twelve
# of their registers, and single registers such as the hit interleavers'
# write data lay 500 to 600 um from leaves of their own trees. The same pins
# led the clock pin slew misses of run 13 (43 over 150 ps at tt, 200 to
# 800 um from their leaves) and its slew misses at ss (SRAM clock pins at
# 0.90 ns).
#
# Each leaf net's clock pins are grouped so that no pin lies further than
# CLOCK_LEAF_REACH from its group's centre. Where a leaf has one group and
# its buffer stands further than CLOCK_LEAF_REACH from that centre, the
# buffer moves to the centre, since it drives nothing else. Otherwise each
# group further than CLOCK_LEAF_REACH from the buffer gets a leaf buffer of
# its own at its centre, of the leaf buffer's cell and fed from the leaf
# buffer's input net, so that it stands at the leaf's level of the tree.
# Fed from the leaf net itself, in a trial on this stage's tree, such
# buffers made their pins 0.35 to 0.57 ns later at ss. SRAM clock pins form
# groups of their own.
#
# A change whose register clock pins come out more than CLOCK_LEAF_LATE
# later at the slow corner (placement parasitics, estimated before and
# after all changes) is taken back, so that the change does not widen the
# skew of its domain; in the same trial, moving a divided tree's leaf
# buffers 150 to 170 um to their pins made them 0.36 ns later, since their
# parents' nets grew. SRAM clock pins keep their new leaf either way: the
# macro tree had balanced them with delay buffers against the registers,
# and their read and write paths are repaired after this step.

proc leaf_sink_pin {iterm} {
    if {![$iterm isInputSignal]} {
        return 0
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set name   [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return [string match clk* $name]
    }
    return [expr {$name in {CLK GATE_N GATE}}]
}

proc iterm_xy {iterm} {
    set box [$iterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

# Groups of pins, each within reach of its centre; an SRAM pin alone
proc leaf_groups {pins reach} {
    set groups {}
    set pending {}
    foreach pin $pins {
        if {[[[$pin getInst] getMaster] isBlock]} {
            lassign [iterm_xy $pin] x y
            lappend groups [list [list $pin] $x $y]
        } else {
            lappend pending $pin
        }
    }
    while {[llength $pending]} {
        set seed [lindex $pending 0]
        lassign [iterm_xy $seed] sx sy
        set members {}
        set rest {}
        foreach pin $pending {
            lassign [iterm_xy $pin] x y
            if {abs($x - $sx) + abs($y - $sy) <= 2 * $reach} {
                lappend members $pin
            } else {
                lappend rest $pin
            }
        }
        # Centre of the members; those still beyond reach of it go back
        set cx 0
        set cy 0
        foreach pin $members {
            lassign [iterm_xy $pin] x y
            incr cx $x
            incr cy $y
        }
        set cx [expr {$cx / [llength $members]}]
        set cy [expr {$cy / [llength $members]}]
        set kept {}
        foreach pin $members {
            lassign [iterm_xy $pin] x y
            if {$pin eq $seed || abs($x - $cx) + abs($y - $cy) <= $reach} {
                lappend kept $pin
            } else {
                lappend rest $pin
            }
        }
        lappend groups [list $kept $cx $cy]
        set pending $rest
    }
    return $groups
}

# Returns the cells added or moved
proc pins_latest {pins} {
    set latest -1e9
    foreach pin $pins {
        set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        set sta_pin [sta::find_pin $name]
        if {$sta_pin eq "NULL" || $sta_pin eq ""} {
            error "clock leaves: no timing pin for $name"
        }
        set arrival [get_property $sta_pin arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival > $latest} {
            set latest $arrival
        }
    }
    return $latest
}

proc local_clock_leaves {} {
    set block  [ord::get_db_block]
    set reach  [ord::microns_to_dbu $::env(CLOCK_LEAF_REACH)]
    set tree_masters $::env(CTS_BUFFERS)
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] ni $tree_masters || [string match clock_* [$inst getName]]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            if {[leaf_sink_pin $iterm]} {
                lappend pins $iterm
            }
        }
        if {[llength $pins]} {
            lappend leaves [list $net $inst $pins]
        }
    }
    set moved 0
    set added 0
    set changed {}
    set undo {}
    foreach leaf $leaves {
        lassign $leaf net inst pins
        lassign [$inst getLocation] dx dy
        set groups [leaf_groups $pins $reach]
        set far {}
        foreach group $groups {
            lassign $group members cx cy
            if {abs($cx - $dx) + abs($cy - $dy) > $reach} {
                lappend far $group
            }
        }
        if {![llength $far]} {
            continue
        }
        set others 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![leaf_sink_pin $iterm]} {
                incr others
            }
        }
        if {[llength $groups] == 1 && !$others} {
            lassign [lindex $groups 0] members cx cy
            lappend undo [list move $inst [list $dx $dy] $members [pins_latest $members]]
            lassign [free_point $cx $cy] x y
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            puts [format "clock leaf %s: buffer %s moved %.0f um to its %d pins" [$net getName] \
                [$inst getName] [ord::dbu_to_microns [expr {abs($x - $dx) + abs($y - $dy)}]] [llength $members]]
            incr moved
            lappend changed $inst
            continue
        }
        foreach group $far {
            lassign $group members cx cy
            set before [pins_latest $members]
            set name cts_leaf_[incr added]
            set buffer [odb::dbInst_create $block [$inst getMaster] $name]
            set output [odb::dbNet_create $block ${name}_out]
            $output setSigType CLOCK
            [$buffer findITerm A] connect [[$inst findITerm A] getNet]
            [$buffer findITerm X] connect $output
            foreach pin $members {
                $pin disconnect
                $pin connect $output
            }
            lassign [free_point $cx $cy] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend changed $buffer
            lappend undo [list add $buffer $net $members $before]
            puts [format "clock leaf %s: %s for %d pins %.0f um from %s" [$net getName] $name \
                [llength $members] [ord::dbu_to_microns [expr {abs($cx - $dx) + abs($cy - $dy)}]] [$inst getName]]
        }
    }
    estimate_parasitics -placement
    set taken_back 0
    foreach change $undo {
        lassign $change kind inst where members before
        set registers 0
        foreach pin $members {
            if {![[[$pin getInst] getMaster] isBlock]} {
                incr registers
            }
        }
        set after [pins_latest $members]
        if {!$registers || $after - $before <= $::env(CLOCK_LEAF_LATE)} {
            continue
        }
        puts [format "clock leaf [$inst getName] taken back: its pins %+.3f ns later" [expr {$after - $before}]]
        if {$kind eq "move"} {
            $inst setLocation {*}$where
        } else {
            foreach pin $members {
                $pin disconnect
                $pin connect $where
            }
            set output [[$inst findITerm X] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            set changed [lsearch -all -inline -not -exact $changed $inst]
        }
        incr taken_back
    }
    puts "clock leaves: $moved leaf buffers moved to their pins, $added leaf buffers added, $taken_back of them taken back"
    return $changed
}
