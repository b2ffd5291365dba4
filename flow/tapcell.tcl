# ============================================================================
# tapcell.tcl   Row cutting, end caps and well taps
# ============================================================================

# Row pieces narrower than 4 um are dropped. They occur only in the pin
# channels between mirrored memories, which stay free for routing.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
    -row_min_width 4.0
