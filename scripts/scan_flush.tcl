#!/usr/bin/env tclsh
# ============================================================================
# scan_flush.tcl
# Shift-mode flush simulation of every scan chain
# ============================================================================

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set chain_count 8

proc stop {message} {
    puts "FAIL  $message"
    puts "SCAN FLUSH FAILED"
    exit 1
}

if {[llength $argv] != 3} {
    stop "expected the arguments NETLIST CHAIN_FILE WORK_DIR, got '$argv'"
}
lassign $argv netlist chain_file work_dir

# ============================================================================
# Inputs
# ============================================================================

if {![info exists ::env(PDK_ROOT)]} {
    stop "PDK_ROOT is not set"
}
set cell_models [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd verilog]
set sram_models [file join $::env(PDK_ROOT) sky130A libs.ref sky130_sram_macros verilog]
set bench       [file join $project_dir tb scan_flush_tb.sv]

foreach file [list $netlist $chain_file $bench $cell_models/primitives.v $cell_models/sky130_fd_sc_hd.v] {
    if {![file readable $file]} {
        stop "$file is missing"
    }
}
foreach tool {iverilog vvp timeout} {
    if {[auto_execok $tool] eq ""} {
        stop "$tool is not on the PATH"
    }
}
puts "netlist     $netlist"
puts "chain file  $chain_file"

# ============================================================================
# Chain file
# ============================================================================

# Names are compared without the database's escapes, so g_lane\[0\] in the
# chain file is the instance g_lane[0] of the netlist.
proc plain_name {name} {
    regsub -all {\\(.)} $name {\1} name
    return $name
}

set handle [open $chain_file r]
set lines  [split [read $handle] "\n"]
close $handle

set line_number 0
foreach line $lines {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {![regexp {^(\d+)\s+(\d+)\s+(\S+)\s+(flop|lockup)$} $line -> chain position name kind]} {
        stop "$chain_file line $line_number is not '<chain> <position> <instance> <flop|lockup>': $line"
    }
    set chain    [scan $chain %d]
    set position [scan $position %d]
    if {$chain >= $chain_count} {
        stop "$chain_file line $line_number names chain $chain, the design has chains 0 to [expr {$chain_count - 1}]"
    }
    if {[info exists element($chain,$position)]} {
        stop "$chain_file line $line_number repeats position $position of chain $chain"
    }
    set name [plain_name $name]
    if {[info exists listed($name)]} {
        stop "$chain_file line $line_number lists $name a second time"
    }
    set element($chain,$position) [list $name $kind]
    set listed($name) $kind
}

# Flops of each chain in order from scan_in, lockup latches left out
set total_flops   0
set total_lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops($chain) {}
    set positions [lsort -integer [lmap key [array names element $chain,*] {lindex [split $key ,] 1}]]
    if {[llength $positions] == 0} {
        stop "$chain_file has no element of chain $chain"
    }
    if {[lindex $positions end] != [llength $positions] - 1} {
        stop "positions of chain $chain in $chain_file are not 0 to [expr {[llength $positions] - 1}]"
    }
    foreach position $positions {
        lassign $element($chain,$position) name kind
        if {$kind eq "flop"} {
            lappend flops($chain) [list $position $name]
            incr total_flops
        } else {
            incr total_lockups
        }
    }
    if {[llength $flops($chain)] == 0} {
        stop "chain $chain in $chain_file has no flop"
    }
}

# ============================================================================
# Netlist
# ============================================================================

set handle [open $netlist r]
set text   [read $handle]
close $handle

if {![regexp -line {^\s*module\s+roi_preselector\s*\(} $text]} {
    stop "$netlist has no module roi_preselector"
}
set module_count [regexp -all -line {^\s*module\s} $text]
if {$module_count != 1} {
    stop "$netlist holds $module_count modules, and the flush reads a flat netlist"
}

set instance_count 0
foreach {match master name} [regexp -all -inline -line {^\s*(sky130_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $text] {
    set master_of([string trimleft $name \\]) $master
    incr instance_count
}
unset text
if {$instance_count == 0} {
    stop "$netlist holds no sky130 cell instance"
}

foreach name [array names listed] {
    if {![info exists master_of($name)]} {
        stop "$name of $chain_file is not an instance of $netlist"
    }
    set master $master_of($name)
    if {$listed($name) eq "flop" && ![regexp {^sky130_fd_sc_hd__se?df} $master]} {
        stop "$name is listed as a flop but is a $master, not a scan flop"
    }
    if {$listed($name) eq "lockup" && ![regexp {^sky130_fd_sc_hd__dlx} $master]} {
        stop "$name is listed as a lockup latch but is a $master"
    }
}

# Macros, and flops missing from the chain file
set srams {}
set unchained {}
foreach name [array names master_of] {
    set master $master_of($name)
    if {[string match sky130_sram_* $master]} {
        lappend srams $master
    } elseif {[regexp {^sky130_fd_sc_hd__s?e?df} $master] && ![info exists listed($name)]} {
        lappend unchained $name
    }
}
if {[llength $unchained] > 0} {
    stop "the netlist has [llength $unchained] flops on no chain, among them [lindex [lsort $unchained] 0]"
}
puts [format "netlist holds %d cells and %d SRAM macros" $instance_count [llength $srams]]

# ============================================================================
# Bench include
# ============================================================================

file mkdir $work_dir
set work_dir [file normalize $work_dir]

proc verilog_name {name} {
    if {[regexp {^[A-Za-z_][\w$]*$} $name]} {
        return $name
    }
    return "\\$name "
}

set max_length 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set max_length [expr {max($max_length, [llength $flops($chain)])}]
}

set include [open $work_dir/scan_flush_chains.svh w]
puts $include "// Generated by scripts/scan_flush.tcl from [file normalize $chain_file]"
puts $include "// for [file normalize $netlist]"
puts $include ""
puts $include "localparam int CHAINS     = $chain_count;"
puts $include "localparam int MAX_LENGTH = $max_length;"
puts $include ""
puts $include "function automatic int chain_length(input int chain);"
puts $include "  case (chain)"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    puts $include "    $chain: return [llength $flops($chain)];"
}
puts $include "    default: return 0;"
puts $include "  endcase"
puts $include "endfunction"
puts $include ""
puts $include "logic \[MAX_LENGTH-1:0\] flop_state \[CHAINS\];"
puts $include ""
puts $include "task automatic sample_flops;"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set index 0
    foreach flop $flops($chain) {
        puts $include "  flop_state\[$chain\]\[$index\] = dut.[verilog_name [lindex $flop 1]].Q;"
        incr index
    }
}
puts $include "endtask"
puts $include ""
puts $include "function automatic string flop_instance(input int chain, input int index);"
puts $include "  case (chain * 65536 + index)"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set index 0
    foreach flop $flops($chain) {
        lassign $flop position name
        set quoted [string map {\\ \\\\ \" \\\"} $name]
        puts $include "    [expr {$chain * 65536 + $index}]: return \"position $position, instance $quoted\";"
        incr index
    }
}
puts $include "    default: return \"no flop\";"
puts $include "  endcase"
puts $include "endfunction"
close $include

# The bench reads copies of the kit's SRAM models with two edits. Their
# memory is declared ahead of its first use, which Icarus requires, and
# VERBOSE is cleared, because shifting makes an access on nearly every cycle
# and the models print each one.
set sources [list $cell_models/primitives.v $cell_models/sky130_fd_sc_hd.v]
foreach master [lsort -unique $srams] {
    set model [file join $sram_models $master.v]
    if {![file readable $model]} {
        stop "no simulation model $model for the macro $master"
    }
    set handle [open $model r]
    set text   [read $handle]
    close $handle

    set memory {reg [DATA_WIDTH-1:0]    mem [0:RAM_DEPTH-1];}
    set edits [regsub -line {^\s*reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];} $text {} text]
    incr edits [regsub -line {^(\s*parameter T_HOLD .*)$} $text "\\1\n  $memory" text]
    incr edits [regsub -line {parameter VERBOSE = 1} $text {parameter VERBOSE = 0} text]
    if {$edits != 3} {
        stop "the layout of $model differs from the one the edits expect"
    }

    set handle [open $work_dir/$master.v w]
    puts $handle "// Generated by scripts/scan_flush.tcl from $model"
    puts -nonewline $handle $text
    close $handle
    lappend sources $work_dir/$master.v
}
lappend sources [file normalize $netlist] $bench

# ============================================================================
# Simulation
# ============================================================================

proc run_tool {label limit log args} {
    set start  [clock milliseconds]
    set status ""
    if {[catch {exec timeout $limit {*}$args > $log 2>@1} result options]} {
        set code [dict get $options -errorcode]
        switch [lindex $code 0] {
            CHILDSTATUS { set status "exited with code [lindex $code 2]" }
            CHILDKILLED { set status "was killed by [lindex $code 2]" }
            default     { set status "did not run: $result" }
        }
        if {$code eq [list CHILDSTATUS [lindex $code 1] 124]} {
            set status "exceeded $limit s"
        }
    }
    puts [format "%-10s %7.1f s" $label [expr {([clock milliseconds] - $start) / 1000.0}]]
    if {$status ne ""} {
        set handle [open $log r]
        set tail [lrange [split [string trimright [read $handle]] "\n"] end-9 end]
        close $handle
        puts [join $tail "\n"]
        stop "$label $status, see $log"
    }
}

set compile_log  $work_dir/compile.log
set simulate_log $work_dir/simulate.log
run_tool compile 900 $compile_log iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 \
    -I $work_dir -s scan_flush_tb -o $work_dir/scan_flush.vvp {*}$sources
run_tool simulation 1800 $simulate_log vvp -n $work_dir/scan_flush.vvp

# ============================================================================
# Verdict
# ============================================================================

set handle [open $simulate_log r]
set output [split [read $handle] "\n"]
close $handle

set failures 0
set passed   0
set verdict  ""
foreach line $output {
    if {[string match "PASS  chain *" $line]} {
        puts $line
        incr passed
    }
    if {[string match "FAIL  *" $line]} {
        puts $line
        incr failures
    }
    regexp {^BENCH (PASSED|FAILED)} $line -> verdict
}

if {$verdict eq ""} {
    stop "the bench ended without a verdict, see $simulate_log"
}
if {$failures > 0 || $verdict ne "PASSED" || $passed != $chain_count} {
    puts "SCAN FLUSH FAILED"
    exit 1
}
puts [format "SCAN FLUSH PASSED  %d chains, %d flops, %d lockup latches, longest chain %d flops" \
    $chain_count $total_flops $total_lockups $max_length]
