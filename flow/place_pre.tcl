# ============================================================================
# place_pre.tcl   Density caps of global placement
# ============================================================================

# Layout tool settings
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}

# Every wire between the two legs passes between the notch and the row of
# table memories, and the register file and host registers east of it took
# most of the overflow of global routing (run g12d, x 100 to 180 um above
# the memories). Global placement caps that band at 45 %.
create_blockage -region {100 44 180 78.84} -max_density 45

# The north-west corner of the short leg is the farthest from the bumps and
# gave the worst static drop of release 1.1 (run pd16). Global placement
# caps it at 35 %, which spreads the logic there south and east while T1
# stays east of it (drop estimate 1.76 % on both rails, run g12g).
create_blockage -region {2.16 123 47 159.84} -max_density 35
