# ============================================================================
# self_loop.tcl   Placement-preserving layout ECO of release 1.2
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design start.odb start.sdc
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

# Every start cell is locked while the new cells are legalised, and gets its
# own status back before detailed routing.
set start_cells [dict create]
set start_fill  [dict create]
foreach inst [$block getInsts] {
    set place [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
    dict set start_cells [$inst getName] $place
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        dict set start_fill [$inst getName] [list [[$inst getMaster] getName] {*}[lrange $place 1 2]]
    }
    if {[$inst isPlaced]} {
        $inst setPlacementStatus LOCKED
    }
}

set sequencer_x {}
set sequencer_y {}
foreach inst [$block getInsts] {
    if {[string match "u_seq.*" [$inst getName]] && [[$inst getMaster] getType] ne "BLOCK"} {
        set box [$inst getBBox]
        lappend sequencer_x [$box xMin] [$box xMax]
        lappend sequencer_y [$box yMin] [$box yMax]
    }
}
set sequencer_box [list [tcl::mathfunc::min {*}$sequencer_x] [tcl::mathfunc::min {*}$sequencer_y] \
                        [tcl::mathfunc::max {*}$sequencer_x] [tcl::mathfunc::max {*}$sequencer_y]]
puts "Sequencer cells within ([join [lmap value $sequencer_box { expr {$value / double($dbu)} }] {, }]) um"

# ----------------------------------------------------------------------------
# Netlist edit
# ----------------------------------------------------------------------------

global_route -start_incremental

source $::env(ECO_EDIT)

set new_insts {}
foreach name $::eco_new_insts {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "new cell $name is not in the design"
    }
    lappend new_insts $inst
}
puts "New cells: [llength $new_insts], touched nets: [llength $::eco_touched_nets]"

# Verilog keeps instances and nets in one name space, so a net named as an
# instance makes the written netlist unreadable.
foreach name $::eco_touched_nets {
    if {[$block findInst $name] ne "NULL"} {
        error "net $name has the name of an instance"
    }
}

# ----------------------------------------------------------------------------
# Targets beside the sequencer
# ----------------------------------------------------------------------------

# Each new cell aims at the mean of the pins that it connects to, placed pins
# first and then the aims of new neighbours, clamped to the sequencer's cells.
set targets [dict create]
for {set round 0} {$round < 10} {incr round} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} continue
                if {[dict exists $targets [$peer getName]]} {
                    lassign [dict get $targets [$peer getName]] x y
                } elseif {[$peer isPlaced]} {
                    set box [$other getBBox]
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                } else {
                    continue
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] > 0} {
            lassign $sequencer_box x_low y_low x_high y_high
            set x [expr {min(max(round([tcl::mathop::+ {*}$xs] / double([llength $xs])), $x_low), $x_high)}]
            set y [expr {min(max(round([tcl::mathop::+ {*}$ys] / double([llength $ys])), $y_low), $y_high)}]
            dict set targets [$inst getName] [list $x $y]
        }
    }
}

foreach inst $new_insts {
    if {![dict exists $targets [$inst getName]]} {
        error "new cell [$inst getName] connects to no placed pin"
    }
    lassign [dict get $targets [$inst getName]] x y
    place_inst -name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -status PLACED
}

# ----------------------------------------------------------------------------
# Fill removal
# ----------------------------------------------------------------------------

# Fill and decap are taken out in a box of 2 um either side of each aim and
# a row and a half above and below, which leaves room for every new cell
# near its aim. What the new cells do not take is filled again below.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach_x    [expr {2 * $dbu}]
set reach_y    [expr {3 * $row_height / 2}]
lassign $sequencer_box x_low y_low x_high y_high
set candidates [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"
        && [$box xMax] > $x_low - $reach_x && [$box xMin] < $x_high + $reach_x
        && [$box yMax] > $y_low - $reach_y && [$box yMin] < $y_high + $reach_y} {
        dict set candidates [$inst getName] $inst
    }
}

set removed {}
set freed   {}
foreach inst $new_insts {
    lassign [dict get $targets [$inst getName]] x y
    dict for {name fill} $candidates {
        set box [$fill getBBox]
        if {[$box xMax] > $x - $reach_x && [$box xMin] < $x + $reach_x
            && [$box yMax] > $y - $reach_y && [$box yMin] < $y + $reach_y} {
            lappend removed $name
            lappend freed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            dict unset candidates $name
            odb::dbInst_destroy $fill
        }
    }
}
puts "Fill and decap taken out: [llength $removed] cells"

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------

detailed_placement

# Fill is judged once it has been placed again.
set moved   0
set missing 0
dict for {name place} $start_cells {
    if {[dict exists $start_fill $name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "removed: $name"
        incr missing
    } elseif {[$inst getLocation] ne [lindex $place 1] || [$inst getOrient] ne [lindex $place 2]} {
        puts "moved: $name from [lindex $place 1] to [$inst getLocation]"
        incr moved
    }
}
puts "Start cells moved: $moved, removed: $missing"
if {$moved > 0 || $missing > 0} {
    error "the ECO moved $moved and removed $missing start cells"
}
check_placement -verbose

set displacement 0.0
foreach inst $new_insts {
    lassign [dict get $targets [$inst getName]] x y
    lassign [$inst getLocation] new_x new_y
    set displacement [expr {max($displacement, abs($new_x - $x) + abs($new_y - $y))}]
}
puts [format "Largest distance of a new cell from its aim: %.2f um" [expr {$displacement / $dbu}]]

global_connect

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Only the touched nets lose their wires, with every net on a new cell's
# pins. The router mends them and may push neighbouring wires aside.
set touched [lsort -unique $::eco_touched_nets]
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $touched} {
            puts "net [$net getName] on new cell [$inst getName] is not listed as touched"
            lappend touched [$net getName]
        }
    }
}

set destroyed 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "Wires destroyed: $destroyed nets"

set channel [open $reports/7_eco_nets_touched.txt w]
puts $channel [join [lsort $touched] \n]
close $channel

global_route -end_incremental

dict for {name place} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus [lindex $place 0]
    }
}

detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "Router violations: $violations"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Fill whose name, master, place and orientation came back unchanged counts
# as kept.
set end_fill [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        dict set end_fill [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
}
set fill_removed {}
dict for {name place} $start_fill {
    if {![dict exists $end_fill $name] || [dict get $end_fill $name] ne $place} {
        lappend fill_removed $name
    }
}
set fill_added {}
dict for {name place} $end_fill {
    if {![dict exists $start_fill $name] || [dict get $start_fill $name] ne $place} {
        lappend fill_added $name
    }
}
puts "Fill removed: [llength $fill_removed], fill added: [llength $fill_added]"

set channel [open $reports/7_eco_fill_removed.txt w]
puts $channel [join $fill_removed \n]
close $channel

# Fill may change only where it was taken out for the new cells.
set strays {}
foreach name $fill_removed {
    if {$name ni $removed} {
        lappend strays $name
    }
}
foreach name $fill_added {
    set box [[$block findInst $name] getBBox]
    set inside 0
    foreach site $freed {
        lassign $site x_low y_low x_high y_high
        if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
            set inside 1
            break
        }
    }
    if {!$inside} {
        lappend strays $name
    }
}
if {[llength $strays] > 0} {
    error "fill changed outside the sites freed for the new cells: [lrange $strays 0 9]"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db $::env(RESULTS_DIR)/6_final.odb

source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so it comes after the writes.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

puts "Timing (ps)"
puts [format "  %-6s %10s %12s %10s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach corner $::env(CORNERS) {
    puts [format "  %-6s %10.1f %12.1f %10.1f %12.1f" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -through [get_cells $::eco_new_insts]
report_checks -path_delay min -through [get_cells $::eco_new_insts]

if {$violations > 0} {
    error "the router left $violations violations (see $reports/7_eco_drc.rpt)"
}
