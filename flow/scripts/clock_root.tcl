# ============================================================================
# clock_root.tcl
# Dividers, their phase copy and the divided clock muxes at the clock tap
# ============================================================================

# The specification's clock structure (section 8): one clk_core trunk runs
# from the input buffer at the pin to a tap near the centre of the clock
# sinks, and the dividers, their phase copy and the two divided clock muxes
# sit at that tap, so that clk_core, clk_half and clk_quarter share the
# trunk. The trunk itself is built in the clock tree stage.
#
# The tap is the centre of the core, moved to the nearest point that no
# macro or halo covers. The cells are held there through global placement,
# which then draws the dividers' own logic to them, and are legalized with
# the rest.

source $::env(FLOW_SCRIPTS)/root_cells.tcl
set block [ord::get_db_block]

set clock_root_cells [place_tap_cells {*}[clock_tap]]
