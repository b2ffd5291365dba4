# ============================================================================
# place_pre.tcl   Density caps of global placement
# ============================================================================

# Layout tool settings
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}

# ----------------------------------------------------------------------------
# Band between the legs
# ----------------------------------------------------------------------------

# Every wire between the two legs passes between the notch and the row of
# table memories, and the register file and host registers east of it took
# most of the overflow of global routing (run g12d, x 100 to 180 um above
# the memories). Global placement caps that band at 45 %, unless the
# register file is held in a box of its own there.
#
# The register file's entries feed three 1,024-to-128 read muxes and the
# host read select. Left free, the placer spreads its entries along the
# band and puts the muxes apart from most of them (run rel20). With
# RF_CLUSTER_BOX set, its cells and the cells outside it that take most of
# their inputs from it are held to that box during global placement, and
# the box is released afterwards. A box at the inner corner (x 131.5 to
# 175, y 40 to 79 um) took global route overflow from 693 to 9,819 tracks
# (run bd01), so none is set by default.
#
# The band's box is taken from the notch corner: from 29.384 um west of it
# to 50.616 um east, and from 37 um below it up to the notch's core edge
# (x 100 to 180 and y 44 to 78.84 um at three lanes, x 105.4 to 185.4 and
# y 47.24 to 82.08 um at four).
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set die     [$block getDieArea]
set margin  $::env(CORE_MARGIN_UM)
set notch_x [expr {double([$die xMax]) / 2 / $dbu}]
set notch_y [expr {double([$die yMax]) / 2 / $dbu}]
set core_x1 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_y2 [expr {double([[$block getCoreArea] yMax]) / $dbu}]

# Coordinates in um, rounded to the nm so that equal sums give equal boxes
proc nm {value} {
    format %.3f $value
}

set rf_box [expr {[info exists ::env(RF_CLUSTER_BOX)] ? [string trim $::env(RF_CLUSTER_BOX)] : ""}]
if {$rf_box eq ""} {
    set band [list [nm [expr {$notch_x - 29.384}]] [nm [expr {$notch_y - 37.0}]] \
                   [nm [expr {$notch_x + 50.616}]] [nm [expr {$notch_y - $margin}]]]
    puts "Band density cap 45 % over {$band}"
    create_blockage -region $band -max_density 45
} else {
    set block     [ord::get_db_block]
    set units     [$block getDbUnitsPerMicron]
    set rf_region [odb::dbRegion_create $block rf_cluster]
    odb::dbBox_create $rf_region {*}[lmap value $rf_box { expr {int(round($value * $units))} }]
    set rf_group  [odb::dbGroup_create $rf_region rf_cluster]

    proc drives_from_rf {inst} {
        set inputs 0
        set from_rf 0
        foreach pin [$inst getITerms] {
            if {![$pin isInputSignal] || [set net [$pin getNet]] eq "NULL"} continue
            incr inputs
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [string match u_rf.* [[$driver getInst] getName]]} {
                    incr from_rf
                    break
                }
            }
        }
        expr {$from_rf >= 2 && 2 * $from_rf >= $inputs}
    }

    set rf_cells 0
    set rf_readers 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
        if {[string match u_rf.* [$inst getName]]} {
            incr rf_cells
        } elseif {[drives_from_rf $inst]} {
            incr rf_readers
        } else {
            continue
        }
        $rf_group addInst $inst
    }
    puts "Register file cluster: $rf_cells cells of u_rf and $rf_readers cells fed by it in {$rf_box}"
}

# ----------------------------------------------------------------------------
# CRC funnel
# ----------------------------------------------------------------------------

# The funnel takes the stream's bytes from the west edge and feeds T1's CRC
# reads. In release 2.1 the placer put it by the stream pins in the
# south-west corner (98%, run rel21); after the RTL of release 4.0 it put it
# in the north-west corner (100%, run p4c), the corner of the worst drop,
# with LB moved south, and the placed setup slack fell from -27.6 to
# -63.4 ps. With FUNNEL_BOX set, the funnel's cells are held to that box
# during global placement, and the box is released afterwards.
set funnel_box [expr {[info exists ::env(FUNNEL_BOX)] ? [string trim $::env(FUNNEL_BOX)] : ""}]
if {$funnel_box ne ""} {
    set funnel_region [odb::dbRegion_create $block funnel]
    odb::dbBox_create $funnel_region {*}[lmap value $funnel_box { expr {int(round($value * $dbu))} }]
    set funnel_group  [odb::dbGroup_create $funnel_region funnel]
    set funnel_cells  0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed] || ![string match u_funnel.* [$inst getName]]} continue
        $funnel_group addInst $inst
        incr funnel_cells
    }
    puts "CRC funnel: $funnel_cells cells held to {$funnel_box}"
}

# ----------------------------------------------------------------------------
# North-west corner
# ----------------------------------------------------------------------------

# The north-west corner of the short leg is the farthest from the bumps and
# gave the worst static drop of release 1.1 (run pd16). Global placement
# caps it at 35 %, which spreads the logic there south and east while T1
# stays east of it (drop estimate 1.76 % on both rails, run g12g). The box
# is 44.84 um wide and 36.84 um tall at the core's north-west corner.
#
# The cap is set only where the bumps' top row lies more than 25 um below
# the core's north edge. Rows stand 10 um above the south edge every 50 um
# (flow/bumps.tcl) while a 16 um pad fits on the die, so the three-lane
# die's top row is 49.84 um below that edge and the four-lane die's fourth
# row, at y = 160 um, 6.32 um below it; that die's drop estimate without the
# cap is in specification 8.
set die_y2   [expr {double([$die yMax]) / $dbu}]
set bump_top [expr {10.0 + 50.0 * floor(($die_y2 - 18.0) / 50.0)}]
if {$core_y2 - $bump_top > 25.0} {
    set corner [list [nm $core_x1] [nm [expr {$core_y2 - 36.84}]] [nm [expr {$core_x1 + 44.84}]] [nm $core_y2]]
    puts "North-west corner density cap 35 % over {$corner}"
    create_blockage -region $corner -max_density 35
} else {
    puts "No north-west corner cap: the top bump row is at y = $bump_top um"
}
