# ==============================================================================
# roi_preselector.toml
# Sign-off configuration of the ROI hit preselector
# ==============================================================================

include = "signoff/roi_preselector.limits.toml"
design  = "design.json"

# Every tool time-out is six times its default, because the block is flat with
# about 48,000 cells and seven SRAMs and a whole run takes hours.
patience = 6

# ==============================================================================
# Built files
# ==============================================================================

# CI gives the placement check a legalized first placement by -D odb=...,
# since the die area goal needs that check's figure.
[vars]
odb = "build/orfs/results/sky130hd/roi_preselector/base/6_final.odb"

[files]
synth = "build/orfs/results/sky130hd/roi_preselector/base/1_2_yosys.v"
odb   = "$odb"
gds   = "build/orfs/results/sky130hd/roi_preselector/base/6_final.gds"

# ==============================================================================
# Release views
# ==============================================================================

# The release's abstract and timing models, which make handoff writes again
[[rebuilt]]
committed = "views/roi_preselector.lef"
built     = "build/handoff/roi_preselector.lef"

[[rebuilt]]
committed = "views/roi_preselector_*.lib"
built     = "build/handoff/roi_preselector_*.lib"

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
# Scan ports in functional mode
# ==============================================================================

# The stitched chains make the scan ports port paths in functional mode too,
# where they carry no traffic. func.sdc gives them the seed port's budget.
[[timing.port]]
name     = "scan_in"
modes    = ["func"]
input_ns = [0.0, 6.7]

[[timing.port]]
name      = "scan_out"
modes     = ["func"]
output_ns = [0.0, 6.7]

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

# ==============================================================================
# Macros
# ==============================================================================

# The layout is built from run-time copies of the SRAM LEFs that carry antenna
# gate area on every input pin. Liberty, GDS and model stay the kit's.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# ==============================================================================
# Crossings
# ==============================================================================

# Ring to core handshake
# The toggles take four stages and the reset flags two, so that a reset
# indication always arrives ahead of the toggle that the reset cleared.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_interface/request"]
stages = 4
reason = "request toggle into clk_core through a four-stage sync_bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_interface/ring_in_reset", "u_ring_interface/core_reset_seen"]
reason = "ring reset flag into clk_core, and the core reset flag returned, each through sync_bit"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_interface/held_write", "u_ring_interface/held_address", "u_ring_interface/held_wdata"]
reason = "held from launch until acknowledged and taken only when the synchronized request toggle differs from the acknowledge"

# Core to ring handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_interface/acknowledge"]
stages = 4
reason = "acknowledge toggle into clk_ring through a four-stage sync_bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_interface/core_in_reset", "u_ring_interface/ring_reset_seen"]
reason = "core reset flag into clk_ring, and the ring reset flag returned, each through sync_bit"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_interface/core_rdata"]
reason = "held until the next access and taken only when the synchronized acknowledge completes the access"

# Divider stop
[[crossing]]
scheme = "synchroniser"
from   = ["rst_core_n"]
to     = ["u_clock_reset/u_run_sync/stage"]
reason = "the core reset is data to the divider stop synchronizer, which halts the dividers at state 00"

# Reset pins
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["func"]
reason = "asserted asynchronously and released through reset_sync in each clock domain"

# In shift mode each reset_sync output follows its pin, so the pins reach the
# flops' clears directly.
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["shift"]
reason = "every reset_sync follows its pin in test mode, and both resets stay inactive while the chains shift"

# ==============================================================================
# Scan
# ==============================================================================

# The floorplan stage swaps every flop for its sky130_fd_sc_hd scan twin with
# SCE on scan_en, and placement stitches eight chains from scan_in to scan_out
# with a lockup latch wherever a chain changes clock tree. The RTL already has
# the scan ports, with scan_out tied low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops, chain wiring and lockup latches are added after synthesis"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "sky130_fd_sc_hd__dlxtn_1 lockup latches where a scan chain passes to another clock tree"

# ==============================================================================
# SRAM pins
# ==============================================================================

# The kit's SRAM views limit the slew at every address and write mask pin to
# 0.04 ns, which no cell of the library meets. The SDC holds these pins to the
# design limit of 0.750 ns instead.
[[timing.macro_pin]]
name = [
  "g_lane[0].u_hit_buffer/u_sram/u_macro/addr0", "g_lane[0].u_hit_buffer/u_sram/u_macro/wmask0", "g_lane[0].u_hit_buffer/u_sram/u_macro/addr1",
  "g_lane[1].u_hit_buffer/u_sram/u_macro/addr0", "g_lane[1].u_hit_buffer/u_sram/u_macro/wmask0", "g_lane[1].u_hit_buffer/u_sram/u_macro/addr1",
  "g_lane[2].u_hit_buffer/u_sram/u_macro/addr0", "g_lane[2].u_hit_buffer/u_sram/u_macro/wmask0", "g_lane[2].u_hit_buffer/u_sram/u_macro/addr1",
  "g_lane[3].u_hit_buffer/u_sram/u_macro/addr0", "g_lane[3].u_hit_buffer/u_sram/u_macro/wmask0", "g_lane[3].u_hit_buffer/u_sram/u_macro/addr1",
  "u_module_map/u_copy_a/u_macro/addr0",         "u_module_map/u_copy_a/u_macro/wmask0",         "u_module_map/u_copy_a/u_macro/addr1",
  "u_module_map/u_copy_b/u_macro/addr0",         "u_module_map/u_copy_b/u_macro/wmask0",         "u_module_map/u_copy_b/u_macro/addr1",
  "u_window_table/u_sram/u_macro/addr0",         "u_window_table/u_sram/u_macro/wmask0",         "u_window_table/u_sram/u_macro/addr1",
]
reason = "the kit's 0.04 ns slew limit on SRAM address and mask pins is below what any driver cell reaches"

# ==============================================================================
# Power
# ==============================================================================

# The chip grid joins the block's met5 straps at the west and east die edges
# only, so each strap is fed at both of its ends, at the centre of the flow's
# 3 um feed pin. VDD straps lie at y = 38.08 + 27.2 k um and VSS straps at
# y = 24.48 + 27.2 k um, for k = 0 to 67.
[power]
workload = "test=workload"
sources.VDD = [
  ["met5", 1.5,   38.08], ["met5", 2806.5,   38.08], ["met5", 1.5,   65.28], ["met5", 2806.5,   65.28],
  ["met5", 1.5,   92.48], ["met5", 2806.5,   92.48], ["met5", 1.5,  119.68], ["met5", 2806.5,  119.68],
  ["met5", 1.5,  146.88], ["met5", 2806.5,  146.88], ["met5", 1.5,  174.08], ["met5", 2806.5,  174.08],
  ["met5", 1.5,  201.28], ["met5", 2806.5,  201.28], ["met5", 1.5,  228.48], ["met5", 2806.5,  228.48],
  ["met5", 1.5,  255.68], ["met5", 2806.5,  255.68], ["met5", 1.5,  282.88], ["met5", 2806.5,  282.88],
  ["met5", 1.5,  310.08], ["met5", 2806.5,  310.08], ["met5", 1.5,  337.28], ["met5", 2806.5,  337.28],
  ["met5", 1.5,  364.48], ["met5", 2806.5,  364.48], ["met5", 1.5,  391.68], ["met5", 2806.5,  391.68],
  ["met5", 1.5,  418.88], ["met5", 2806.5,  418.88], ["met5", 1.5,  446.08], ["met5", 2806.5,  446.08],
  ["met5", 1.5,  473.28], ["met5", 2806.5,  473.28], ["met5", 1.5,  500.48], ["met5", 2806.5,  500.48],
  ["met5", 1.5,  527.68], ["met5", 2806.5,  527.68], ["met5", 1.5,  554.88], ["met5", 2806.5,  554.88],
  ["met5", 1.5,  582.08], ["met5", 2806.5,  582.08], ["met5", 1.5,  609.28], ["met5", 2806.5,  609.28],
  ["met5", 1.5,  636.48], ["met5", 2806.5,  636.48], ["met5", 1.5,  663.68], ["met5", 2806.5,  663.68],
  ["met5", 1.5,  690.88], ["met5", 2806.5,  690.88], ["met5", 1.5,  718.08], ["met5", 2806.5,  718.08],
  ["met5", 1.5,  745.28], ["met5", 2806.5,  745.28], ["met5", 1.5,  772.48], ["met5", 2806.5,  772.48],
  ["met5", 1.5,  799.68], ["met5", 2806.5,  799.68], ["met5", 1.5,  826.88], ["met5", 2806.5,  826.88],
  ["met5", 1.5,  854.08], ["met5", 2806.5,  854.08], ["met5", 1.5,  881.28], ["met5", 2806.5,  881.28],
  ["met5", 1.5,  908.48], ["met5", 2806.5,  908.48], ["met5", 1.5,  935.68], ["met5", 2806.5,  935.68],
  ["met5", 1.5,  962.88], ["met5", 2806.5,  962.88], ["met5", 1.5,  990.08], ["met5", 2806.5,  990.08],
  ["met5", 1.5, 1017.28], ["met5", 2806.5, 1017.28], ["met5", 1.5, 1044.48], ["met5", 2806.5, 1044.48],
  ["met5", 1.5, 1071.68], ["met5", 2806.5, 1071.68], ["met5", 1.5, 1098.88], ["met5", 2806.5, 1098.88],
  ["met5", 1.5, 1126.08], ["met5", 2806.5, 1126.08], ["met5", 1.5, 1153.28], ["met5", 2806.5, 1153.28],
  ["met5", 1.5, 1180.48], ["met5", 2806.5, 1180.48], ["met5", 1.5, 1207.68], ["met5", 2806.5, 1207.68],
  ["met5", 1.5, 1234.88], ["met5", 2806.5, 1234.88], ["met5", 1.5, 1262.08], ["met5", 2806.5, 1262.08],
  ["met5", 1.5, 1289.28], ["met5", 2806.5, 1289.28], ["met5", 1.5, 1316.48], ["met5", 2806.5, 1316.48],
  ["met5", 1.5, 1343.68], ["met5", 2806.5, 1343.68], ["met5", 1.5, 1370.88], ["met5", 2806.5, 1370.88],
  ["met5", 1.5, 1398.08], ["met5", 2806.5, 1398.08], ["met5", 1.5, 1425.28], ["met5", 2806.5, 1425.28],
  ["met5", 1.5, 1452.48], ["met5", 2806.5, 1452.48], ["met5", 1.5, 1479.68], ["met5", 2806.5, 1479.68],
  ["met5", 1.5, 1506.88], ["met5", 2806.5, 1506.88], ["met5", 1.5, 1534.08], ["met5", 2806.5, 1534.08],
  ["met5", 1.5, 1561.28], ["met5", 2806.5, 1561.28], ["met5", 1.5, 1588.48], ["met5", 2806.5, 1588.48],
  ["met5", 1.5, 1615.68], ["met5", 2806.5, 1615.68], ["met5", 1.5, 1642.88], ["met5", 2806.5, 1642.88],
  ["met5", 1.5, 1670.08], ["met5", 2806.5, 1670.08], ["met5", 1.5, 1697.28], ["met5", 2806.5, 1697.28],
  ["met5", 1.5, 1724.48], ["met5", 2806.5, 1724.48], ["met5", 1.5, 1751.68], ["met5", 2806.5, 1751.68],
  ["met5", 1.5, 1778.88], ["met5", 2806.5, 1778.88], ["met5", 1.5, 1806.08], ["met5", 2806.5, 1806.08],
  ["met5", 1.5, 1833.28], ["met5", 2806.5, 1833.28], ["met5", 1.5, 1860.48], ["met5", 2806.5, 1860.48],
]
sources.VSS = [
  ["met5", 1.5,   24.48], ["met5", 2806.5,   24.48], ["met5", 1.5,   51.68], ["met5", 2806.5,   51.68],
  ["met5", 1.5,   78.88], ["met5", 2806.5,   78.88], ["met5", 1.5,  106.08], ["met5", 2806.5,  106.08],
  ["met5", 1.5,  133.28], ["met5", 2806.5,  133.28], ["met5", 1.5,  160.48], ["met5", 2806.5,  160.48],
  ["met5", 1.5,  187.68], ["met5", 2806.5,  187.68], ["met5", 1.5,  214.88], ["met5", 2806.5,  214.88],
  ["met5", 1.5,  242.08], ["met5", 2806.5,  242.08], ["met5", 1.5,  269.28], ["met5", 2806.5,  269.28],
  ["met5", 1.5,  296.48], ["met5", 2806.5,  296.48], ["met5", 1.5,  323.68], ["met5", 2806.5,  323.68],
  ["met5", 1.5,  350.88], ["met5", 2806.5,  350.88], ["met5", 1.5,  378.08], ["met5", 2806.5,  378.08],
  ["met5", 1.5,  405.28], ["met5", 2806.5,  405.28], ["met5", 1.5,  432.48], ["met5", 2806.5,  432.48],
  ["met5", 1.5,  459.68], ["met5", 2806.5,  459.68], ["met5", 1.5,  486.88], ["met5", 2806.5,  486.88],
  ["met5", 1.5,  514.08], ["met5", 2806.5,  514.08], ["met5", 1.5,  541.28], ["met5", 2806.5,  541.28],
  ["met5", 1.5,  568.48], ["met5", 2806.5,  568.48], ["met5", 1.5,  595.68], ["met5", 2806.5,  595.68],
  ["met5", 1.5,  622.88], ["met5", 2806.5,  622.88], ["met5", 1.5,  650.08], ["met5", 2806.5,  650.08],
  ["met5", 1.5,  677.28], ["met5", 2806.5,  677.28], ["met5", 1.5,  704.48], ["met5", 2806.5,  704.48],
  ["met5", 1.5,  731.68], ["met5", 2806.5,  731.68], ["met5", 1.5,  758.88], ["met5", 2806.5,  758.88],
  ["met5", 1.5,  786.08], ["met5", 2806.5,  786.08], ["met5", 1.5,  813.28], ["met5", 2806.5,  813.28],
  ["met5", 1.5,  840.48], ["met5", 2806.5,  840.48], ["met5", 1.5,  867.68], ["met5", 2806.5,  867.68],
  ["met5", 1.5,  894.88], ["met5", 2806.5,  894.88], ["met5", 1.5,  922.08], ["met5", 2806.5,  922.08],
  ["met5", 1.5,  949.28], ["met5", 2806.5,  949.28], ["met5", 1.5,  976.48], ["met5", 2806.5,  976.48],
  ["met5", 1.5, 1003.68], ["met5", 2806.5, 1003.68], ["met5", 1.5, 1030.88], ["met5", 2806.5, 1030.88],
  ["met5", 1.5, 1058.08], ["met5", 2806.5, 1058.08], ["met5", 1.5, 1085.28], ["met5", 2806.5, 1085.28],
  ["met5", 1.5, 1112.48], ["met5", 2806.5, 1112.48], ["met5", 1.5, 1139.68], ["met5", 2806.5, 1139.68],
  ["met5", 1.5, 1166.88], ["met5", 2806.5, 1166.88], ["met5", 1.5, 1194.08], ["met5", 2806.5, 1194.08],
  ["met5", 1.5, 1221.28], ["met5", 2806.5, 1221.28], ["met5", 1.5, 1248.48], ["met5", 2806.5, 1248.48],
  ["met5", 1.5, 1275.68], ["met5", 2806.5, 1275.68], ["met5", 1.5, 1302.88], ["met5", 2806.5, 1302.88],
  ["met5", 1.5, 1330.08], ["met5", 2806.5, 1330.08], ["met5", 1.5, 1357.28], ["met5", 2806.5, 1357.28],
  ["met5", 1.5, 1384.48], ["met5", 2806.5, 1384.48], ["met5", 1.5, 1411.68], ["met5", 2806.5, 1411.68],
  ["met5", 1.5, 1438.88], ["met5", 2806.5, 1438.88], ["met5", 1.5, 1466.08], ["met5", 2806.5, 1466.08],
  ["met5", 1.5, 1493.28], ["met5", 2806.5, 1493.28], ["met5", 1.5, 1520.48], ["met5", 2806.5, 1520.48],
  ["met5", 1.5, 1547.68], ["met5", 2806.5, 1547.68], ["met5", 1.5, 1574.88], ["met5", 2806.5, 1574.88],
  ["met5", 1.5, 1602.08], ["met5", 2806.5, 1602.08], ["met5", 1.5, 1629.28], ["met5", 2806.5, 1629.28],
  ["met5", 1.5, 1656.48], ["met5", 2806.5, 1656.48], ["met5", 1.5, 1683.68], ["met5", 2806.5, 1683.68],
  ["met5", 1.5, 1710.88], ["met5", 2806.5, 1710.88], ["met5", 1.5, 1738.08], ["met5", 2806.5, 1738.08],
  ["met5", 1.5, 1765.28], ["met5", 2806.5, 1765.28], ["met5", 1.5, 1792.48], ["met5", 2806.5, 1792.48],
  ["met5", 1.5, 1819.68], ["met5", 2806.5, 1819.68], ["met5", 1.5, 1846.88], ["met5", 2806.5, 1846.88],
]
