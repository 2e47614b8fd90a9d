# ============================================================================
# scan.tcl
# Scan flop replacement ahead of placement
# ============================================================================

set_dft_config -max_chains $::env(SCAN_CHAIN_COUNT) -clock_mixing clock_mix
scan_replace

set block [ord::get_db_block]

# Until the chains are stitched after global placement, every scan flop
# takes its enable from scan_en and shifts its own output back in, so no
# scan pin floats and the stitching only moves the data pins.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops  0
foreach inst [$block getInsts] {
    set enable_pin [$inst findITerm SCE]
    set data_pin   [$inst findITerm SCD]
    if {$enable_pin eq "NULL" || $data_pin eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
    }
    set output_pin [$inst findITerm Q]
    set output_net [$output_pin getNet]
    if {$output_net eq "NULL"} {
        set output_net [odb::dbNet_create $block "[$inst getName]_q"]
        $output_pin connect $output_net
    }
    $enable_pin connect $scan_enable
    $data_pin connect $output_net
    incr scan_flops
}
puts "scan flops: $scan_flops"
