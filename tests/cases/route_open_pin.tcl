# ============================================================================
# route_open_pin.tcl
# Routed database with one clock trunk sink moved off its wire
# ============================================================================

read_db $::env(CASE_ODB)

# The first sink of the first net under a non-default rule moves 20 um
# east, so that its pin no longer touches the trunk's wire.
set block [ord::get_db_block]
set sink NULL
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set sink [$iterm getInst]
            break
        }
    }
    if {$sink ne "NULL"} {
        break
    }
}
if {$sink eq "NULL"} {
    error "no routed net under a non-default rule with an input pin"
}
lassign [$sink getOrigin] x y
$sink setOrigin [expr {$x + [ord::microns_to_dbu 20.0]}] $y
puts "moved [$sink getName] off the wire of [$net getName]"

write_db $::env(CASE_RESULT)
