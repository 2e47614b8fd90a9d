# ============================================================================
# clock_fall_launch.sdc
# Functional constraints with an early falling core edge
# ============================================================================

read_sdc [file join [file dirname [info script]] ../../constraints/func.sdc]

# The falling clk_core edge arrives 1 ns ahead of the rising one, so every
# lockup latch launches 1 ns earlier than its rising-edge latency shows.
set_clock_latency -source -fall -1.0 [get_clocks clk_core]
