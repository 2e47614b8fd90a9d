# ============================================================================
# handoff_model_port_dropped.tcl
# Timing model with one port's arcs taken out
# ============================================================================

source [file join [file dirname [info script]] ../../flow/scripts/handoff_liberty.tcl]

set port $::env(CASE_PORT)
set dropped 0

proc without_arcs {group} {
    global port dropped
    set items {}
    foreach item [lindex $group 1] {
        if {[lindex $item 0] eq "group"} {
            set child [lrange $item 1 2]
            if {[group_kind $child] in {cell bus}} {
                set item [group_item [without_arcs $child]]
            } elseif {[group_kind $child] eq "pin" && [group_name $child] eq $port} {
                set kept {}
                foreach pin_item [lindex $child 1] {
                    if {[lindex $pin_item 0] eq "group" && [group_kind [lrange $pin_item 1 2]] eq "timing"} {
                        incr dropped
                        continue
                    }
                    lappend kept $pin_item
                }
                set item [group_item [set_items $child $kept]]
            }
        }
        lappend items $item
    }
    return [set_items $group $items]
}

set library [without_arcs [liberty_read $::env(CASE_MODEL)]]
if {!$dropped} {
    error "$::env(CASE_MODEL) has no arc of $port"
}
liberty_write $library $::env(CASE_RESULT)
puts "$dropped arcs of $port taken out of $::env(CASE_RESULT)"
