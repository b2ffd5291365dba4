# ============================================================================
# place_pre.tcl   Density caps of global placement
# ============================================================================

# Layout tool settings
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}

# The north-west corner of the short leg is the farthest from the bumps and
# gave the worst static drop of release 1.1 (run pd16). Global placement
# caps it at 35 %, which spreads the logic there south and east while T1
# stays east of it (drop estimate 1.76 % on both rails, run g12g).
create_blockage -region {2.16 123 47 159.84} -max_density 35

# ----------------------------------------------------------------------------
# Register file cluster
# ----------------------------------------------------------------------------

# The register file's entries feed three 1,024-to-128 read muxes and the
# host read select. Left free, the placer spread its entries from x 30 to
# 210 um along the band and put the muxes apart from most of them, so that
# up to 685 entry nets crossed one cut line of the band (run rel20). Its
# cells, and the cells outside it that take most of their inputs from it,
# are held to one box at the inner corner of the long leg during global
# placement, where only the 128-bit ports leave it. The box is released
# after global placement.
set block       [ord::get_db_block]
set units       [$block getDbUnitsPerMicron]
set rf_box      {131.5 40 175 79}
set rf_region   [odb::dbRegion_create $block rf_cluster]
odb::dbBox_create $rf_region {*}[lmap value $rf_box { expr {int(round($value * $units))} }]
set rf_group    [odb::dbGroup_create $rf_region rf_cluster]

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
