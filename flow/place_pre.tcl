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
set rf_box [expr {[info exists ::env(RF_CLUSTER_BOX)] ? [string trim $::env(RF_CLUSTER_BOX)] : ""}]
if {$rf_box eq ""} {
    create_blockage -region {100 44 180 78.84} -max_density 45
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
# North-west corner
# ----------------------------------------------------------------------------

# The north-west corner of the short leg is the farthest from the bumps and
# gave the worst static drop of release 1.1 (run pd16). Global placement
# caps it at 35 %, which spreads the logic there south and east while T1
# stays east of it (drop estimate 1.76 % on both rails, run g12g).
create_blockage -region {2.16 123 47 159.84} -max_density 35
