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
