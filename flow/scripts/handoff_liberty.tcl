# ============================================================================
# handoff_liberty.tcl
# Liberty text of the timing model as groups
# ============================================================================

# A group is {head items}, where head is its opening text without the brace
# (pin("clk_core")) and each item is {attribute TEXT} or {group HEAD ITEMS}.
# The reader takes the timer's own Liberty output, which has one statement
# a line, and stops at any line it does not know.
proc liberty_read {file_name} {
    set handle [open $file_name r]
    set lines  [split [read $handle] \n]
    close $handle

    set stack [list [list "" {}]]
    set line_number 0
    foreach line $lines {
        incr line_number
        set text [string trim $line]
        if {$text eq ""} {
            continue
        }
        if {[regexp {^(\w+\s*\([^{}]*\))\s*\{$} $text -> head]} {
            lappend stack [list $head {}]
        } elseif {$text eq "\}"} {
            if {[llength $stack] < 2} {
                error "$file_name line $line_number: closing brace outside every group"
            }
            set closed [lindex $stack end]
            set stack  [lrange $stack 0 end-1]
            set parent [lindex $stack end]
            lset stack end 1 [linsert [lindex $parent 1] end [list group {*}$closed]]
        } elseif {[regexp {^\w+\s*:\s*[^;]*;?$} $text] || [regexp {^\w+\s*\(.*\);$} $text]} {
            set parent [lindex $stack end]
            lset stack end 1 [linsert [lindex $parent 1] end [list attribute $text]]
        } else {
            error "$file_name line $line_number: statement not understood: $text"
        }
    }
    if {[llength $stack] != 1} {
        error "$file_name ends inside group [lindex $stack end 0]"
    }
    set top [lindex $stack 0 1]
    if {[llength $top] != 1 || [lindex $top 0 0] ne "group"} {
        error "$file_name does not hold exactly one library group"
    }
    return [lrange [lindex $top 0] 1 2]
}

proc liberty_write {group file_name} {
    set handle [open $file_name w]
    liberty_put $handle $group 0
    close $handle
}

proc liberty_put {handle group depth} {
    set indent [string repeat "  " $depth]
    puts $handle "$indent[lindex $group 0] \{"
    foreach item [lindex $group 1] {
        if {[lindex $item 0] eq "group"} {
            liberty_put $handle [lrange $item 1 2] [expr {$depth + 1}]
        } else {
            set text [lindex $item 1]
            # Simple attributes end in a semicolon, which the timer leaves
            # off the cell area.
            if {![string match *\; $text]} {
                append text " ;"
            }
            puts $handle "$indent  $text"
        }
    }
    puts $handle "$indent\}"
}

# Kind and argument of a group head: pin("clk_core") gives pin clk_core
proc group_kind {group} {
    regexp {^(\w+)} [lindex $group 0] -> kind
    return $kind
}

proc group_name {group} {
    regexp {\((.*)\)$} [lindex $group 0] -> name
    return [string trim $name {" }]
}

proc groups_of {group kind} {
    set found {}
    foreach item [lindex $group 1] {
        if {[lindex $item 0] eq "group" && [group_kind [lrange $item 1 2]] eq $kind} {
            lappend found [lrange $item 1 2]
        }
    }
    return $found
}

# Value of a simple attribute, or "" where the group has none
proc attribute_of {group name} {
    foreach item [lindex $group 1] {
        if {[lindex $item 0] eq "attribute" && [regexp "^$name\\s*:\\s*(\[^;\]*);?\$" [lindex $item 1] -> value]} {
            return [string trim $value {" }]
        }
    }
    return ""
}

proc set_items {group items} {
    return [list [lindex $group 0] $items]
}

proc attribute_item {text} {
    return [list attribute $text]
}

proc group_item {group} {
    return [list group {*}$group]
}

# Every value of a table group, as a list of numbers
proc table_values {table} {
    foreach item [lindex $table 1] {
        if {[lindex $item 0] eq "attribute" && [regexp {^values\("([^"]*)"\);$} [lindex $item 1] -> text]} {
            return [split [string map {" " ""} $text] ,]
        }
    }
    error "table [lindex $table 0] has no values"
}

# The table with a time added to every value
proc shift_table {table offset} {
    set items {}
    foreach item [lindex $table 1] {
        if {[lindex $item 0] eq "attribute" && [string match values(* [lindex $item 1]]} {
            set shifted {}
            foreach value [table_values $table] {
                lappend shifted [format %.5f [expr {$value + $offset}]]
            }
            set item [attribute_item "values(\"[join $shifted ,]\");"]
        }
        lappend items $item
    }
    return [set_items $table $items]
}

# Value of a table at a load, linear between and beyond its two nearest
# points as the timer takes it
proc table_at {table load} {
    set values [table_values $table]
    set points {}
    foreach item [lindex $table 1] {
        if {[lindex $item 0] eq "attribute" && [regexp {^index_1\("([^"]*)"\);$} [lindex $item 1] -> text]} {
            set points [split [string map {" " ""} $text] ,]
        }
    }
    if {![llength $points]} {
        return [lindex $values 0]
    }
    if {[llength $points] != [llength $values] || [llength $points] < 2} {
        error "table [lindex $table 0] has [llength $points] points and [llength $values] values"
    }
    set index 0
    while {$index < [llength $points] - 2 && $load > [lindex $points [expr {$index + 1}]]} {
        incr index
    }
    lassign [lrange $points $index [expr {$index + 1}]] x0 x1
    lassign [lrange $values $index [expr {$index + 1}]] y0 y1
    return [expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}
