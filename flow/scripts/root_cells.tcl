# ============================================================================
# root_cells.tcl
# The clock root's cells keep the sizes that the tree stage gave them
# ============================================================================

# The dividers, the clock muxes and the root buffers stand together at the
# south-west corner, held FIRM. Repair may size them up: in run 10's first
# tree stage, repair_design took the clk_quarter divider flop from sdfxtp_1
# to sdfxtp_4, and the legality check after detailed placement then failed
# on it (DPL-0033). Marking them do-not-touch instead stops repair at the
# scan chain net into a divider (RSZ-3006, run 10's second tree stage).
# So their masters are noted before repair and put back after it, ahead of
# detailed placement.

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
        if {[string match *clock_*root* [$inst getName]]} {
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
