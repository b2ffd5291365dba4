# ============================================================================
# place_pre.tcl   Density cap west of the notch corner
# ============================================================================

# The cells west of the notch corner were placed at 58 %, and the wires
# between the two legs pass there, so global placement caps that area at
# 52 % (run grt01). The scan step removes the cap ahead of legalization, as
# it does for the corner band.
create_blockage -region {60 30 100 105} -max_density 52
