# ============================================================================
# map_reset_check.tcl
# Module map port-0 inputs against asynchronous resets
# ============================================================================

# The module map entries survive every reset, so no reset may change a
# port-0 input of either copy between two clk_core edges. Every clocked cell
# found behind such a pin through logic must take clk_core alone and hold
# each asynchronous set or clear pin at its inactive level by a tie, and no
# port may be reached through logic alone.
#
# Environment: MAP_RESET_ODB (database) and LIB_FILES (Liberty views, set
# by the flow's run target).

if {![info exists ::env(MAP_RESET_ODB)]} {
    puts "MAP RESET CHECK FAIL: MAP_RESET_ODB is not set"
    exit 1
}
set odb_file $::env(MAP_RESET_ODB)
set libraries [expr {[info exists ::env(LIB_FILES)] ? $::env(LIB_FILES) : ""}]
if {![llength $libraries]} {
    puts "MAP RESET CHECK FAIL: no Liberty views in LIB_FILES"
    exit 1
}
foreach file [list $odb_file {*}$libraries] {
    if {![file exists $file]} {
        puts "MAP RESET CHECK FAIL: missing $file"
        exit 1
    }
}

foreach library $libraries {
    read_liberty $library
}
read_db $odb_file
set block [ord::get_db_block]

set map_master  sky130_sram_1kbyte_1rw1r_32x256_8
set map_copies  {u_module_map/u_copy_a/u_macro u_module_map/u_copy_b/u_macro}
set port0_pins  {^(csb0|web0|wmask0|addr0|din0)(\[[0-9]+\])?$}
set port0_count 46
set clock_port  clk_core
set reset_ports {rst_core_n rst_ring_n}

# ============================================================================
# Timing arcs from Liberty
# ============================================================================

# Arcs of a cell as {from to role from_edge}, or "none" without a view
set cell_arcs [dict create]
proc arcs_of {master} {
    global cell_arcs
    if {![dict exists $cell_arcs $master]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        if {$cell eq ""} {
            dict set cell_arcs $master none
        } else {
            set arcs {}
            foreach arc_set [$cell timing_arc_sets] {
                set edge [[lindex [$arc_set timing_arcs] 0] from_edge_name]
                lappend arcs [list [[$arc_set from] name] [[$arc_set to] name] [$arc_set role] $edge]
            }
            dict set cell_arcs $master $arcs
        }
    }
    return [dict get $cell_arcs $master]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Constant value of a net from the timer's tie propagation, or ""
proc constant_of {net} {
    foreach iterm [$net getITerms] {
        set pin [sta::find_pin [pin_name $iterm]]
        if {$pin eq "" || $pin eq "NULL"} {
            return ""
        }
        set value [sta::pin_sim_logic_value $pin]
        return [expr {$value in {0 1} ? $value : ""}]
    }
    return ""
}

# ============================================================================
# Fan-in walk
# ============================================================================

# Walks back from a net through every arc that ends on a driver pin, and
# stops at register outputs (clock-to-output arcs) and at constants. Returns
# {registers constants problems}, registers as {instance clock_pins}.
proc fan_in {start_net} {
    global reset_ports
    set registers {}
    set constants 0
    set problems  {}
    set pending   [list $start_net]
    set seen      [dict create]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1

        if {[$net getSigType] in {POWER GROUND} || [constant_of $net] ne ""} {
            incr constants
            continue
        }
        set drivers 0
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] in {INPUT INOUT}} {
                incr drivers
                set kind [expr {[$bterm getName] in $reset_ports ? "reset port" : "port"}]
                lappend problems "$kind [$bterm getName] reaches net [$net getName] through logic only"
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            incr drivers
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set arcs   [arcs_of $master]
            if {$arcs eq "none"} {
                lappend problems "[pin_name $iterm] ($master) has no timing view"
                continue
            }
            set output   [[$iterm getMTerm] getName]
            set clocks   {}
            set through  {}
            foreach arc $arcs {
                lassign $arc from to role
                if {$to ne $output} {
                    continue
                }
                if {$role eq "Reg Clk to Q"} {
                    lappend clocks $from
                } elseif {![regexp {setup|hold|width|period|recovery|removal|skew} $role]} {
                    lappend through $from
                }
            }
            if {[llength $clocks]} {
                lappend registers [list $inst [lsort -unique $clocks]]
                continue
            }
            if {![llength $through]} {
                lappend problems "[pin_name $iterm] ($master) cannot be traced"
                continue
            }
            foreach input [lsort -unique $through] {
                set input_term [$inst findITerm $input]
                if {$input_term eq "NULL" || [$input_term getNet] eq "NULL"} {
                    lappend problems "[$inst getName]/$input ($master) is not connected"
                } else {
                    lappend pending [$input_term getNet]
                }
            }
        }
        if {!$drivers} {
            lappend problems "net [$net getName] has no driver"
        }
    }
    return [list $registers $constants $problems]
}

# Ports behind a clock pin, through the clock tree's buffers, inverters and
# gates
proc clock_sources {net} {
    set sources {}
    set pending [list $net]
    set seen    [dict create]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] in {INPUT INOUT}} {
                lappend sources "port [$bterm getName]"
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set arcs   [arcs_of [[$inst getMaster] getName]]
            set output [[$iterm getMTerm] getName]
            set found  0
            if {$arcs ne "none"} {
                foreach arc $arcs {
                    lassign $arc from to role
                    if {$to eq $output && $role eq "combinational"} {
                        set input_term [$inst findITerm $from]
                        if {$input_term ne "NULL" && [$input_term getNet] ne "NULL"} {
                            lappend pending [$input_term getNet]
                            set found 1
                        }
                    }
                }
            }
            if {!$found} {
                lappend sources [pin_name $iterm]
            }
        }
    }
    return [lsort -unique $sources]
}

# ============================================================================
# Registers reached
# ============================================================================

# Findings of one register: asynchronous pins not tied inactive, and clock
# pins not driven from clk_core alone
set register_findings [dict create]
proc register_findings {inst clock_pins} {
    global register_findings clock_port
    set name [$inst getName]
    if {[dict exists $register_findings $name]} {
        return [dict get $register_findings $name]
    }
    set master   [[$inst getMaster] getName]
    set findings {}
    foreach arc [arcs_of $master] {
        lassign $arc from to role edge
        if {$role ne "Reg Set/Clr" || [info exists done($from)]} {
            continue
        }
        set done($from) 1
        set inactive [expr {$edge eq "fall" ? 1 : 0}]
        set term [$inst findITerm $from]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            lappend findings "$name ($master) leaves its asynchronous pin $from open"
            continue
        }
        set value [constant_of [$term getNet]]
        if {$value ne $inactive} {
            lappend findings "$name ($master) has asynchronous pin $from on net [[$term getNet] getName]"
        }
    }
    foreach pin $clock_pins {
        set term [$inst findITerm $pin]
        set sources [expr {$term eq "NULL" || [$term getNet] eq "NULL" ? "nothing" : [clock_sources [$term getNet]]}]
        if {$sources ne [list "port $clock_port"]} {
            lappend findings "$name ($master) clock pin $pin is driven from [join $sources {, }], not $clock_port alone"
        }
    }
    dict set register_findings $name $findings
    return $findings
}

# ============================================================================
# Port-0 pins of both copies
# ============================================================================

set failures   0
set groups_all 0
set pins_total 0
set registers_all [dict create]
foreach copy $map_copies {
    set inst [$block findInst $copy]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $map_master} {
        puts "FAIL  $copy: no $map_master instance of that name"
        incr failures
        continue
    }

    # Pins grouped by bus, in the macro's pin order
    set groups [dict create]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[regexp $port0_pins $pin -> bus]} {
            dict lappend groups $bus $iterm
        }
    }
    set count [llength [concat {*}[dict values $groups]]]
    if {$count != $port0_count} {
        puts "FAIL  $copy: $count port-0 pins found, $port0_count expected"
        incr failures
    }

    dict for {bus iterms} $groups {
        set registers {}
        set findings  {}
        foreach iterm $iterms {
            incr pins_total
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend findings "[pin_name $iterm] is not connected"
                continue
            }
            lassign [fan_in $net] pin_registers pin_constants pin_problems
            lappend findings {*}$pin_problems
            if {![llength $pin_registers] && !$pin_constants} {
                lappend findings "[pin_name $iterm] has an empty fan-in"
            }
            foreach register $pin_registers {
                lassign $register register_inst clock_pins
                lappend registers [$register_inst getName]
                dict set registers_all [$register_inst getName] 1
                lappend findings {*}[register_findings $register_inst $clock_pins]
            }
        }
        set registers [lsort -unique $registers]
        set findings  [lsort -unique $findings]
        set width     [llength $iterms]
        set pins      [expr {$width == 1 ? "1 pin" : "$width pins"}]
        incr groups_all
        if {[llength $findings]} {
            incr failures
            puts "FAIL  $copy $bus ($pins): [llength $findings] [expr {[llength $findings] == 1 ? "finding" : "findings"}]"
            foreach finding $findings {
                puts "FAIL    $finding"
            }
        } elseif {![llength $registers]} {
            puts "PASS  $copy $bus ($pins): tied to constants"
        } else {
            puts "PASS  $copy $bus ($pins): [llength $registers] clocked [expr {[llength $registers] == 1 ? "cell" : "cells"}] on $clock_port, none set or cleared asynchronously"
        }
    }
}

set reached [dict size $registers_all]
if {$failures || $pins_total == 0} {
    set counted [expr {$failures == 1 ? "1 failure" : "$failures failures"}]
    puts "MAP RESET CHECK FAIL: $counted in $groups_all pin groups ($pins_total port-0 pins) of [llength $map_copies] module map copies"
    exit 1
}
puts "MAP RESET CHECK PASS: $pins_total port-0 pins of [llength $map_copies] module map copies reach $reached clocked cells, each clocked by $clock_port alone with no asynchronous set or clear, and no port through logic"
