# ==============================================================================
# roi_preselector.toml
# Sign-off configuration of the ROI hit preselector
# ==============================================================================

include = "signoff/roi_preselector.limits.toml"
design  = "design.json"
patience = 4

# ==============================================================================
# Built files
# ==============================================================================

[files]
synth = "build/orfs/results/sky130hd/roi_preselector/base/1_2_yosys.v"
odb   = "build/orfs/results/sky130hd/roi_preselector/base/6_final.odb"
gds   = "build/orfs/results/sky130hd/roi_preselector/base/6_final.gds"

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ==============================================================================
# Macros
# ==============================================================================

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# ==============================================================================
# Shift mode ports
# ==============================================================================

# In shift mode every port is timed against scan_clk with the budgets that
# shift.sdc gives, 40% of the 40 ns period each way.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [1.0, 16.0]
output_ns = [0.0, 16.0]
