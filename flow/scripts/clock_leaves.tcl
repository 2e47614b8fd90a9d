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
# Before either, a far group of register pins goes over to another leaf
# of the same tree (the same first driver above the tree's buffers) whose
# buffer stands within CLOCK_LEAF_REACH of the group's centre, since that
# leaf lies at the same level and adds no stage. On run 15's tree stage the
# event packer's gated tree had two leaves whose ten and twelve registers
# lay 400 to 560 um east of their buffers, beside eight other leaves of the
# same gated tree; both of the other remedies made them 0.25 to 0.57 ns
# later and were taken back, and 39 clock pins stayed over the clock pin
# slew limit at tt (run 15c). A leaf left without pins is removed.
#
# A group further than twice CLOCK_LEAF_REACH from its buffer may also go to
# a leaf that stands up to half that distance from it. On run 17's tree
# stage the clk_quarter reset synchronizer's two registers lay 825 um, and
# three uplink registers 427 um, from their leaf buffer (267 ps at tt), no
# leaf of the tree stood within CLOCK_LEAF_REACH of them, and the leaf
# buffers added beside them made their parent net 0.32 to 0.39 ns later.
#
# The other leaf must drive clock pins alone, and a move is taken back
# where a clock pin of that leaf comes out with a transition over
# CLOCK_LEAF_SLEW at the slow corner. In run 16d, with neither rule, one
# clk_quarter leaf took the pins of four others (50 uplink registers at
# 208 ps at tt), and a ring register went onto a level-one buffer of the
# ring tree that drives the ring's leaf buffers over the whole column
# (271.4 ps at tt). A bound of the tree builder's cluster size (20 pins)
# instead left the clk_half decoders' far pins on their leaves (190 ps at
# tt on run 17's trial tree stage), where run 16d had moved them onto
# leaves of 29 pins at under 150 ps.
#
# Changes are judged one at a time, from the group nearest its old buffer
# to the furthest, and the parasitics are estimated again after each
# change taken back, so that a change is judged with the changes still to
# be judged in place and without those taken back; the furthest groups,
# which gain most, are judged last. Judged all at once, as in the trial,
# 17 leaf buffers added on one clk_half parent net made it 0.27 ns later
# and were all taken back; judged last first, the 427 um uplink group
# was taken back from a clk_quarter leaf that four nearer groups had
# loaded.
#
# A change whose register clock pins, or the register pins under the other
# loads of the leaf buffer's input net, come out more than CLOCK_LEAF_LATE
# later, and later than the latest register clock pin of their clock
# before the step, or more than CLOCK_LEAF_LATE earlier and earlier than
# the earliest, is taken back. In run 15c the added leaf buffers loaded
# their parents' nets, and clk_core's latest registers came 0.3 ns later
# at ss (skew 1.224 ns against run 13's 0.867 ns), since only the
# moved pins were judged. Within that bound the step widens
# neither the insertion delay nor the skew of the domain; crossings
# between domains are judged after the run by the clock checks and the
# crossing report. Arrivals are those of the slow corner with placement
# parasitics. Run 15 took back every change more than
# CLOCK_LEAF_LATE later; in its trial, moving a divided tree's leaf buffers
# 150 to 170 um to their pins made them 0.36 ns later, since their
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

proc pins_earliest {pins} {
    set earliest 1e9
    foreach pin $pins {
        set arrival [get_property [pin_timing $pin] arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival < $earliest} {
            set earliest $arrival
        }
    }
    return $earliest
}

# {latest earliest} arrival over pins
proc pins_window {pins} {
    return [list [pins_latest $pins] [pins_earliest $pins]]
}

# The first driver above a leaf that is not one of the tree builder's
# buffers: a clock gate, a divided clock mux, a clock_* cell or a port
proc leaf_tree_root {inst tree_masters} {
    set seen 0
    while {[incr seen] < 64} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] ni $tree_masters || [string match clock_* [$inst getName]]} {
            return [$inst getName]
        }
    }
    return ""
}

proc pin_timing {pin} {
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    set sta_pin [sta::find_pin $name]
    if {$sta_pin eq "NULL" || $sta_pin eq ""} {
        error "clock leaves: no timing pin for $name"
    }
    return $sta_pin
}

# Latest and earliest register clock pin arrival of each clock, over the
# leaves' pins
proc clock_window {leaves} {
    set window [dict create]
    foreach leaf $leaves {
        foreach pin [lindex $leaf 2] {
            if {[[[$pin getInst] getMaster] isBlock]} {
                continue
            }
            set sta_pin [pin_timing $pin]
            set arrival [get_property $sta_pin arrival_max_rise]
            if {![string is double -strict $arrival]} {
                continue
            }
            foreach clock [get_property $sta_pin clocks] {
                set name [get_name $clock]
                if {![dict exists $window $name]} {
                    dict set window $name [list $arrival $arrival]
                }
                lassign [dict get $window $name] latest earliest
                dict set window $name [list [expr {max($latest, $arrival)}] [expr {min($earliest, $arrival)}]]
            }
        }
    }
    return $window
}

# A clock gate's clock pin: the gate drives a tree of its own
proc clock_gate_pin {pin} {
    set inst [$pin getInst]
    return [expr {![[$inst getMaster] isBlock] && [$inst findITerm GCLK] ne "NULL"}]
}

# Whether the register pins of a change stay within CLOCK_LEAF_LATE of
# their latest and earliest arrival before it ({latest earliest}), or
# within the window of their clocks' arrivals before the step
proc leaf_change_kept {pins before bounds} {
    set registers {}
    set gates 0
    foreach pin $pins {
        if {[clock_gate_pin $pin]} {
            incr gates
        } elseif {![[[$pin getInst] getMaster] isBlock]} {
            lappend registers $pin
        }
    }
    if {![llength $registers] && !$gates} {
        return 1
    }
    lassign $before before_latest before_earliest
    set later   [expr {[pins_latest $pins] - $before_latest > $::env(CLOCK_LEAF_LATE)}]
    set earlier [expr {$before_earliest - [pins_earliest $pins] > $::env(CLOCK_LEAF_LATE)}]
    if {!$later && !$earlier} {
        return 1
    }
    # A clock gate's registers lie a tree further down, so its pin is held
    # to CLOCK_LEAF_LATE alone
    if {$gates} {
        return 0
    }
    foreach pin $registers {
        set sta_pin [pin_timing $pin]
        set arrival [get_property $sta_pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            continue
        }
        foreach clock [get_property $sta_pin clocks] {
            set name [get_name $clock]
            if {![dict exists $bounds $name]} {
                return 0
            }
            lassign [dict get $bounds $name] latest earliest
            if {($later && $arrival > $latest) || ($earlier && $arrival < $earliest)} {
                return 0
            }
        }
    }
    return 1
}

# Worst clock transition over pins, at the loaded corner
proc pins_slew {pins} {
    set worst 0
    foreach pin $pins {
        set sta_pin [pin_timing $pin]
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $sta_pin $property]
            if {[string is double -strict $slew] && $slew > $worst} {
                set worst $slew
            }
        }
    }
    return $worst
}

# Register clock pins behind the other loads of a leaf buffer's input net,
# which a leaf buffer added there or moved away from them makes later
proc sibling_pins {inst} {
    set pins {}
    foreach load [[[$inst findITerm A] getNet] getITerms] {
        set other [$load getInst]
        if {![$load isInputSignal] || $other eq $inst} {
            continue
        }
        set output [$other findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$output getNet] getITerms] {
            if {[leaf_sink_pin $iterm] && ![[[$iterm getInst] getMaster] isBlock]} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

# Clock pins on a leaf net, and the other loads on it that drive further
# cells. The tree builder's dummy loads (clkload*), whose outputs drive
# nothing, don't count, so a leaf with them still drives clock pins alone;
# a level-one net that drives leaf buffers does not.
proc leaf_load {net} {
    set pins 0
    set others 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[leaf_sink_pin $iterm]} {
            incr pins
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach load [[$output getNet] getITerms] {
                if {[$load isInputSignal]} {
                    incr others
                    break
                }
            }
        }
    }
    return [list $pins $others]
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
    set reassigned 0
    set changed {}
    set undo {}
    estimate_parasitics -placement
    set bounds [clock_window $leaves]
    set tree_leaves [dict create]
    foreach leaf $leaves {
        lassign $leaf net inst pins
        set root [leaf_tree_root $inst $tree_masters]
        if {$root ne ""} {
            dict lappend tree_leaves $root [list $net $inst]
        }
    }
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
        # Far register groups to a nearer leaf of the same tree
        set root [leaf_tree_root $inst $tree_masters]
        set siblings {}
        if {$root ne "" && [dict exists $tree_leaves $root]} {
            set siblings [dict get $tree_leaves $root]
        }
        set still_far {}
        foreach group $far {
            lassign $group members cx cy
            set best ""
            set best_distance [expr {max($reach, (abs($cx - $dx) + abs($cy - $dy)) / 2)}]
            foreach sibling $siblings {
                lassign $sibling other other_inst
                if {$other eq $net} {
                    continue
                }
                lassign [leaf_load $other] other_pins other_loads
                if {$other_loads} {
                    continue
                }
                lassign [$other_inst getLocation] ox oy
                set distance [expr {abs($cx - $ox) + abs($cy - $oy)}]
                if {$distance <= $best_distance} {
                    set best $sibling
                    set best_distance $distance
                }
            }
            set sram 0
            foreach pin $members {
                if {[[[$pin getInst] getMaster] isBlock] || [clock_gate_pin $pin]} {
                    set sram 1
                }
            }
            if {$best eq "" || $sram} {
                lappend still_far $group
                continue
            }
            lassign $best other other_inst
            set recipients {}
            foreach iterm [$other getITerms] {
                if {[leaf_sink_pin $iterm]} {
                    lappend recipients $iterm
                }
            }
            lappend undo [list reassign $other_inst $net $members [pins_window $members] \
                $recipients [pins_window $recipients] [expr {abs($cx - $dx) + abs($cy - $dy)}]]
            foreach pin $members {
                $pin disconnect
                $pin connect $other
            }
            incr reassigned
            puts [format "clock leaf %s: %d pins %.0f um from %s to leaf %s, %.0f um from its buffer" \
                [$net getName] [llength $members] [ord::dbu_to_microns [expr {abs($cx - $dx) + abs($cy - $dy)}]] \
                [$inst getName] [$other getName] [ord::dbu_to_microns $best_distance]]
        }
        if {![llength $still_far]} {
            continue
        }
        set far $still_far
        set others 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![leaf_sink_pin $iterm]} {
                incr others
            }
        }
        if {[llength $groups] == 1 && !$others} {
            lassign [lindex $groups 0] members cx cy
            set siblings [sibling_pins $inst]
            lappend undo [list move $inst [list $dx $dy] $members [pins_window $members] \
                $siblings [pins_window $siblings] [expr {abs($cx - $dx) + abs($cy - $dy)}]]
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
            set before [pins_window $members]
            set siblings [sibling_pins $inst]
            set siblings_before [pins_window $siblings]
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
            lappend undo [list add $buffer $net $members $before $siblings $siblings_before \
                [expr {abs($cx - $dx) + abs($cy - $dy)}]]
            puts [format "clock leaf %s: %s for %d pins %.0f um from %s" [$net getName] $name \
                [llength $members] [ord::dbu_to_microns [expr {abs($cx - $dx) + abs($cy - $dy)}]] [$inst getName]]
        }
    }
    set taken_back 0
    set stale 1
    foreach change [lsort -integer -index 7 $undo] {
        if {$stale} {
            estimate_parasitics -placement
            set stale 0
        }
        lassign $change kind inst where members before recipients recipients_before
        if {$kind eq "reassign"} {
            set after [pins_latest $members]
            set recipients_after [pins_latest $recipients]
            set slew [pins_slew [concat $members $recipients]]
            if {$slew <= $::env(CLOCK_LEAF_SLEW)
                && [leaf_change_kept $members $before $bounds]
                && [leaf_change_kept $recipients $recipients_before $bounds]} {
                continue
            }
            puts [format "clock leaf pins on [$inst getName] taken back: %+.3f ns later, its own pins %+.3f ns, transition %.3f ns" \
                [expr {$after - [lindex $before 0]}] [expr {$recipients_after - [lindex $recipients_before 0]}] $slew]
            foreach pin $members {
                $pin disconnect
                $pin connect $where
            }
            incr taken_back
            set stale 1
            continue
        }
        set registers 0
        foreach pin $members {
            if {![[[$pin getInst] getMaster] isBlock]} {
                incr registers
            }
        }
        set after [pins_latest $members]
        if {!$registers || ([leaf_change_kept $members $before $bounds]
                            && [leaf_change_kept $recipients $recipients_before $bounds])} {
            continue
        }
        puts [format "clock leaf [$inst getName] taken back: its pins %+.3f ns later, the other pins under its parent %+.3f ns" \
            [expr {$after - [lindex $before 0]}] [expr {[pins_latest $recipients] - [lindex $recipients_before 0]}]]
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
        set stale 1
    }
    # Leaves left without pins
    set removed 0
    foreach leaf $leaves {
        lassign $leaf net inst pins
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        # and the tree buffers above it that are left without loads
        while {!$loads} {
            puts "clock leaf [$net getName]: buffer [$inst getName] drives nothing and is removed"
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            set changed [lsearch -all -inline -not -exact $changed $inst]
            incr removed
            if {$input eq "NULL" || [llength [$input getITerms]] != 1} {
                break
            }
            set driver [$input getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            if {[[$inst getMaster] getName] ni $tree_masters || [string match clock_* [$inst getName]]} {
                break
            }
            set net $input
            set loads 0
        }
    }
    puts "clock leaves: $reassigned pin groups to nearer leaves of their trees, $moved leaf buffers moved to their pins,\
        $added leaf buffers added, $taken_back of these changes taken back, $removed leaves left without pins removed"
    return $changed
}
