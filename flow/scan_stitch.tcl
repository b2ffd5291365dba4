# ============================================================================
# scan_stitch.tcl   Stitch scan chains by placed location
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables place
load_design 3_3_place_gp.odb 2_floorplan.sdc

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

set core_chains  $::env(SCAN_CORE_CHAINS)
set host_chain   $core_chains
set band_height  [expr {10.0 * $dbu}]

# ----------------------------------------------------------------------------
# Scan cells by clock domain
# ----------------------------------------------------------------------------

proc scan_cells_of {clock} {
    set cells {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

set core_cells [scan_cells_of clk]
set host_cells [scan_cells_of s_axil_aclk]

set all_scan 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr all_scan }
}
if {$all_scan != [llength $core_cells] + [llength $host_cells]} {
    error "scan cells: $all_scan in all, [llength $core_cells] on clk and [llength $host_cells] on s_axil_aclk"
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Falling-edge cells and synchronizer stages go first in their chain, so that
# no chain ends on a synchronizer.
proc chain_rank {inst} {
    set rank 1
    if {[string match SDFL* [[$inst getMaster] getName]]} { set rank 0 }
    if {[string match *u_reset_sync* [$inst getName]]} { set rank 0 }
    return $rank
}

# Cells are taken in bands of rows, west to east and back, so that each link
# is short.
proc serpentine {cells} {
    global band_height
    set keyed {}
    foreach inst $cells {
        lassign [$inst getLocation] x y
        set band [expr {int($y / $band_height)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list [chain_rank $inst] $band $along [$inst getName] $inst]
    }
    set ordered [lsort -integer -index 2 $keyed]
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    lmap entry $ordered { lindex $entry 4 }
}

# The core cells are cut into equal vertical slices, one for each chain.
proc slices {cells count} {
    set keyed [lmap inst $cells { list [lindex [$inst getLocation] 0] [$inst getName] $inst }]
    set sorted [lmap entry [lsort -integer -index 0 [lsort -index 1 $keyed]] { lindex $entry 2 }]
    set result {}
    set total [llength $sorted]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last  [expr {($index + 1) * $total / $count - 1}]
        lappend result [serpentine [lrange $sorted $first $last]]
    }
    return $result
}

set chains [slices $core_cells $core_chains]
lappend chains [serpentine $host_cells]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $port connect $net
    }
    return $net
}

# A scan output port is tied low in the RTL. Its tie cell goes, and the port
# joins the output net of the last cell of its chain.
proc drive_port {name net} {
    set port [[ord::get_db_block] findBTerm $name]
    set old [$port getNet]
    $port disconnect
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set ties [lmap term [$old getITerms] { $term getInst }]
        if {[llength [lsearch -all -inline -not -glob [lmap inst $ties { [$inst getMaster] getName }] TIE*]] == 0} {
            foreach inst $ties { odb::dbInst_destroy $inst }
            odb::dbNet_destroy $old
        } elseif {[[ord::get_db_block] findBTerm [$old getName]] ne "NULL"} {
            # The tie also feeds logic and stays. Its net keeps the name of a
            # port, so it is renamed, or a netlist written from the layout
            # drives that port twice.
            $old rename "[string map {\[ _ \] {}} [$old getName]]_tie"
        }
    }
    $port connect $net
}

puts "Scan chains"
set lengths {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set cells [lindex $chains $chain]
    set previous [port_net scan_in\[$chain\]]
    foreach inst $cells {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    drive_port scan_out\[$chain\] $previous
    lappend lengths [llength $cells]
    puts [format "  chain %d  %5d cells  %s" $chain [llength $cells] [expr {$chain == $host_chain ? "s_axil_aclk" : "clk"}]]
}

set core_lengths [lrange $lengths 0 end-1]
set longest  [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
puts [format "  core chains differ by %d cells (%.2f %%)" [expr {$longest - $shortest}] [expr {100.0 * ($longest - $shortest) / $longest}]]

# ----------------------------------------------------------------------------
# Legalize
# ----------------------------------------------------------------------------

# Global placement stops at some overflow and leaves a few cells in the notch
# keep-out. Legal positions here let the floorplan check hold every cell to
# the L before repair.

# The density cap of the corner band (notch.tcl) serves global placement
# alone. The legalizer counts the fixed taps under a capped blockage as
# misplaced, so the cap is removed ahead of it.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
detailed_placement
check_placement

orfs_write_db $::env(RESULTS_DIR)/3_3_place_gp_scan.odb
