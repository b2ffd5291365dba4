# ============================================================================
# grt_pre.tcl   Global routing reserve on M6
# ============================================================================

# Layout tool settings
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}

# A gcell holds 8.9 M6 tracks, and the platform's 25 % reserve rounds up to
# 3 of them, a third of the layer. At 22 % it keeps 2, the whole number
# nearest a quarter (run grt01).
set_global_routing_layer_adjustment M6 0.22
