# ============================================================================
# macros.tcl
# SRAM placement and channel mouth blockages
# ============================================================================

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

proc sram_named {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] isBlock] && [string match $pattern $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro pattern $pattern matches [llength $found] SRAMs"
    }
    return [lindex $found 0]
}

# ============================================================================
# Floorplan table
# ============================================================================

# Positions count from the core's south-west corner. Pins along an SRAM edge
# that lies a few um above a global routing tile line (6.9 um, 15 met2
# tracks) crowd that tile and overflow, so every top edge is set about
# 1.15 um above a tile line. The read ports of the hit buffers face the
# middle channel, which is 619 um wide because all four lanes' traffic to
# the match core runs along it. At 204 um (run 11) it held 46 of the 63
# overflowed tiles of global routing, and the SRAM rows now stand about
# 200 um from the south and north core edges. The two module map copies
# leave a channel of 665 um in line with it, into which both copies' second
# read ports face, so
# the lanes reach the map and the match core without crossing a macro. The window
# table sits under the match core with its read data facing north and the
# seed loader in the gap below it.
#   instance                      x (um)     y (um)    orientation
set sram_places {
    *g_lane?0?.u_hit_buffer*      140.00     201.63    R0
    *g_lane?1?.u_hit_buffer*      923.10     201.63    R0
    *g_lane?2?.u_hit_buffer*      140.00    1236.63    MX
    *g_lane?3?.u_hit_buffer*      923.10    1236.63    MX
    *u_module_map*u_copy_a*      1697.00     199.97    R0
    *u_module_map*u_copy_b*      1697.00    1262.57    MX
    *u_window_table*             2270.00      55.07    R0
}

foreach {pattern x y orientation} $sram_places {
    set sram [sram_named $pattern]
    place_macro -macro_name [$sram getName] -orientation $orientation -exact \
        -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]]
    $sram setPlacementStatus LOCKED
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
        error "macro [$inst getName] is not in the floorplan table"
    }
}

# ============================================================================
# Channel mouths
# ============================================================================

# A soft blockage across each end of every channel between two macros keeps
# the placer from packing logic where the channel's wires leave it. Each
# reaches CHANNEL_MOUTH into the channel; where the two ends meet, the
# whole channel is kept free of logic.
set mouth       [ord::microns_to_dbu $::env(CHANNEL_MOUTH)]
set widest      [ord::microns_to_dbu 150.0]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set mouths 0
foreach first $macro_boxes {
    foreach second $macro_boxes {
        lassign $first  ax0 ay0 ax1 ay1
        lassign $second bx0 by0 bx1 by1
        set x0 [expr {max($ax0, $bx0)}]
        set x1 [expr {min($ax1, $bx1)}]
        set y0 [expr {max($ay0, $by0)}]
        set y1 [expr {min($ay1, $by1)}]
        if {$by0 > $ay1 && $by0 - $ay1 <= $widest && $x1 > $x0} {
            set ends [list [list $x0 $ay1 [expr {min($x0 + $mouth, $x1)}] $by0] \
                           [list [expr {max($x1 - $mouth, $x0)}] $ay1 $x1 $by0]]
        } elseif {$bx0 > $ax1 && $bx0 - $ax1 <= $widest && $y1 > $y0} {
            set ends [list [list $ax1 $y0 $bx0 [expr {min($y0 + $mouth, $y1)}]] \
                           [list $ax1 [expr {max($y1 - $mouth, $y0)}] $bx0 $y1]]
        } else {
            continue
        }
        foreach end $ends {
            set blockage [odb::dbBlockage_create $block {*}$end]
            $blockage setSoft
            incr mouths
        }
    }
}
puts "channel mouth blockages: $mouths"
