# ============================================================================
# taps.tcl
# Rows around the macros and well taps
# ============================================================================

tapcell -tapcell_master $::env(TAP_CELL_NAME) -distance $::env(TAP_DISTANCE) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
