# ============================================================================
# scan_swap.tcl   Replace flip-flops by their scan twins
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables floorplan
load_design 2_4_floorplan_pdn.odb 2_1_floorplan.sdc

set db     [ord::get_db]
set block  [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The scan flip-flops of the kit have no Q pin, so only the QN flip-flops are
# swapped, and the chains invert between cells. Each scan input is tied to the
# cell's own output until the chains are stitched by location.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> edge size vt]} {
        if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
            lappend kept "[$inst getName] ($master_name)"
        }
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_${vt}]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master_name"
    }

    set name [$inst getName]
    set data   [[$inst findITerm D] getNet]
    set clock  [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_scan_qn"]
    }

    $inst rename "${name}_unscanned"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    [$scan_inst findITerm D]   connect $data
    [$scan_inst findITerm CLK] connect $clock
    [$scan_inst findITerm QN]  connect $output
    [$scan_inst findITerm SE]  connect $scan_enable
    [$scan_inst findITerm SI]  connect $output
    odb::dbInst_destroy $inst
    incr swapped
}

global_connect

puts "Scan swap: $swapped flip-flops replaced"
puts "Scan swap: [llength $kept] sequential cells without a scan twin"
foreach entry $kept {
    puts "  $entry"
}

orfs_write_db $::env(RESULTS_DIR)/2_5_floorplan_scan.odb
