# ============================================================================
# root_cells.tcl
# Clock tap, divider lookup and the clock root's cell sizes
# ============================================================================

# ============================================================================
# Clock tap
# ============================================================================

# A point of the core that no macro with its halo covers, nearest to (x, y)
proc free_point {x y} {
    set block [ord::get_db_block]
    set halo  [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + 10.0}]]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $halo}]
        set x1 [expr {[$box xMax] + $halo}]
        set y0 [expr {[$box yMin] - $halo}]
        set y1 [expr {[$box yMax] + $halo}]
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            # Out by the nearest edge
            set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                           [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
        }
    }
    return [list $x $y]
}

# The tap is the centre of the core, outside the macros. In run 11's trials
# of the clock tree stage, a tap at the centre of the placed sinks, 320 um
# further east, lengthened the trunk by one stage and made clk_core 0.4 ns
# later at the slow corner, since the tree builder puts the trees' roots at
# the centre of their sinks either way.
proc clock_tap {} {
    set core [[ord::get_db_block] getCoreArea]
    return [free_point [$core xCenter] [$core yCenter]]
}

# The divider flop behind a clock mux's A0
proc divider_of {mux} {
    set divider NULL
    foreach pin [[[$mux findITerm A0] getNet] getITerms] {
        if {[$pin isOutputSignal]} {
            set divider [$pin getInst]
        }
    }
    if {$divider eq "NULL" || [$divider findITerm CLK] eq "NULL"} {
        error "clock mux [$mux getName] has no divider flop on A0"
    }
    return $divider
}

# The dividers, their phase copy and the divided clock muxes, in two rows
# east of the tap: each divider with its mux above it, then the phase copy.
# The tap itself stays free for the trunk's last buffer.
proc place_tap_cells {tap_x tap_y} {
    set block [ord::get_db_block]
    set cells {}
    set phase_copy {}
    foreach inst [$block getInsts] {
        if {[string match u_clock_reset/phase_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
            lappend phase_copy $inst
        }
    }
    if {[llength $phase_copy] != 2} {
        error "expected the two phase copy flops of the dividers, found [llength $phase_copy]"
    }
    set row_pitch [ord::microns_to_dbu 8.16]
    set offset    [ord::microns_to_dbu 12.0]
    foreach mux_name {u_clock_reset/u_half_mux/u_cell u_clock_reset/u_quarter_mux/u_cell} {
        set mux [$block findInst $mux_name]
        if {$mux eq "NULL"} {
            error "clock mux $mux_name is missing"
        }
        set divider [divider_of $mux]
        $divider setLocation [expr {$tap_x + $offset}] $tap_y
        $mux setLocation [expr {$tap_x + $offset}] [expr {$tap_y + $row_pitch}]
        lappend cells $divider $mux
        set offset [expr {$offset + [ord::microns_to_dbu 14.0]}]
    }
    foreach flop $phase_copy {
        $flop setLocation [expr {$tap_x + $offset}] $tap_y
        lappend cells $flop
        set offset [expr {$offset + [ord::microns_to_dbu 14.0]}]
    }
    foreach inst $cells {
        $inst setPlacementStatus FIRM
    }
    puts "clock tap at ([ord::dbu_to_microns $tap_x], [ord::dbu_to_microns $tap_y]) um"
    return $cells
}

# ============================================================================
# Root cell sizes
# ============================================================================

# The dividers, the clock muxes and the trunk buffers stand at fixed places,
# held FIRM. Repair may size them up: in run 10's first tree stage,
# repair_design took the clk_quarter divider flop from sdfxtp_1 to sdfxtp_4,
# and the legality check after detailed placement then failed on it
# (DPL-0033). Marking them do-not-touch instead stops repair at the scan
# chain net into a divider (RSZ-3006, run 10's second tree stage). So their
# masters are noted before repair and put back after it, ahead of detailed
# placement.

proc root_cell_masters {} {
    set block [ord::get_db_block]
    set masters {}
    foreach name {u_clock_reset/u_half_mux/u_cell u_clock_reset/u_quarter_mux/u_cell \
                      u_clock_reset/u_ring_mux/u_cell} {
        set mux [$block findInst $name]
        if {$mux eq "NULL"} {
            error "clock mux $name is missing"
        }
        dict set masters $mux [$mux getMaster]
    }
    # The divider flop drives A0, through the buffers that repair may have
    # put on that net.
    foreach name {u_clock_reset/u_half_mux/u_cell u_clock_reset/u_quarter_mux/u_cell} {
        set pin [[$block findInst $name] findITerm A0]
        set divider NULL
        for {set hop 0} {$hop < 8 && $pin ne "NULL"} {incr hop} {
            set driver [[$pin getNet] getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            if {[$inst findITerm CLK] ne "NULL"} {
                set divider $inst
                break
            }
            set pin [$inst findITerm A]
        }
        if {$divider eq "NULL"} {
            error "clock mux $name has no divider flop behind A0"
        }
        dict set masters $divider [$divider getMaster]
    }
    foreach inst [$block getInsts] {
        if {[string match clock_* [lindex [split [$inst getName] /] end]]} {
            dict set masters $inst [$inst getMaster]
        }
    }
    return $masters
}

proc restore_root_cell_masters {masters} {
    set restored 0
    dict for {inst master} $masters {
        if {[$inst getMaster] ne $master} {
            puts "root cell [$inst getName]: [[$inst getMaster] getName] back to [$master getName]"
            $inst swapMaster $master
            incr restored
        }
    }
    puts "root cells restored to their sizes: $restored of [dict size $masters]"
}
