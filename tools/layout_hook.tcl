# ============================================================================
# layout_hook.tcl   Effort and repair prices of the layout tool
# ============================================================================

# The settings are kept in the database, the effort only in the session, so
# every stage sources this file.
set_effort $::env(LAYOUT_EFFORT)
set_opt_config -area_per_period $::env(LAYOUT_AREA_PER_PERIOD) -close_reachable 1
