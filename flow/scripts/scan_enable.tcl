# ============================================================================
# scan_enable.tcl
# Scan enable distribution by placement tiles
# ============================================================================

# scan_en reaches the enable pin of every scan flop and clock gate. As one
# net of that fanout it makes each repair step re-estimate the whole net, so
# each placement tile gets a buffer of its own at the centre of its loads,
# and repair_design then buffers the short nets that are left.
set block       [ord::get_db_block]
set tile        [ord::microns_to_dbu $::env(SCAN_ENABLE_TILE)]
set master      [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set port_net    [[$block findBTerm scan_en] getNet]
set port_buffer [[lindex [$port_net getITerms] 0] getInst]
set enable_net  [[$port_buffer findITerm X] getNet]

set loads {}
foreach pin [$enable_net getITerms] {
    if {[$pin isOutputSignal]} {
        continue
    }
    lassign [[$pin getInst] getLocation] x y
    dict lappend loads "[expr {$x / $tile}],[expr {$y / $tile}]" [list $pin $x $y]
}

set buffers 0
dict for {key members} $loads {
    set tile_net [odb::dbNet_create $block scan_enable_tile_$buffers]
    set sum_x 0
    set sum_y 0
    foreach member $members {
        lassign $member pin x y
        $pin disconnect
        $pin connect $tile_net
        incr sum_x $x
        incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $master scan_enable_tile_$buffers]
    [$buffer findITerm A] connect $enable_net
    [$buffer findITerm X] connect $tile_net
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    incr buffers
}
global_connect
puts "scan enable tile buffers: $buffers"
