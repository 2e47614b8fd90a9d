# ==============================================================================
# roi_preselector.limits.toml
# Specification limits of the ROI hit preselector
# ==============================================================================

kind  = "block"
kit   = "sky130hd"
cells = 74000

# Corners
[[corner]]
name = "ss_100C_1v60"
role = "slow"
[[corner]]
name = "tt_025C_1v80"
role = "typical"
[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0

[timing]
max_delay_ns = 13.333

# Functional clocks and the scan clock
[[timing.clock]]
name = "clk_half*"
modes = ["func"]
period_ns = 26.667
uncertainty_ns = [0.05, 0.8]

[[timing.clock]]
name = "clk_quarter*"
modes = ["func"]
period_ns = 53.333
uncertainty_ns = [0.05, 1.6]

[[timing.clock]]
name = "clk_ring*"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = "clk_core*"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "scan_clk*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Interfaces
[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [1.0, 10.7]
against = "pin"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "seed_*"
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "up_*"
modes = ["func"]
output_ns = [0.0, 24.0]
against = "pin"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Throughput and latency from the sustained workload
[[goal]]
figure = "bench_hits_per_kcycle"
min = 3900

[[goal]]
figure = "bench_max_latency_cycles"
max = 12

# Outline frozen at RTL freeze: die 2,808 x 1,872 um (3:2), 46% utilization
# at the first placement of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 5256576

# Every other port in both modes: clocks, resets, scan and exported clocks
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20
