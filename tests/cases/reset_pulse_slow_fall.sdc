# ============================================================================
# reset_pulse_slow_fall.sdc
# Functional constraints with a slow reset fall at clk_quarter
# ============================================================================

source [file join [file dirname [info script]] ../../constraints/func.sdc]

# The core reset falls at both clk_quarter synchronizer pins in 0.75 ns, the
# design's transition limit, in place of the extracted edge.
set_assigned_transition -fall 0.750 [get_pins {u_clock_reset/u_quarter_reset/stage*/RESET_B}]
