# ============================================================================
# place_repair.tcl   Setup repair before detailed placement
# ============================================================================

# Setup is repaired here, ahead of the clock tree, so that placed timing
# already shows what the logic can reach. Hold waits for the real clocks.
estimate_parasitics -placement
repair_timing_helper -setup
