# ============================================================================
# cts_post.tcl   Tree balance, constraints again, repair
# ============================================================================

source $::env(FLOW_DIR)/clock_report.tcl

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which the
# SDC finds only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(BPE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Host tree delay
# ----------------------------------------------------------------------------

# Every second clk edge meets an s_axil_aclk edge at the pins, so the small
# host tree is delayed at its root to the insertion delay of the core tree.
# The delay buffers are of the kind that the trees are built from, so that
# the two stay in step from SS to FF.

# The hook runs inside a procedure, so what the procedures share is global.
set ::delay_cell  BUFx4_ASAP7_75t_R
set block         [ord::get_db_block]
set root_buffer   [[lindex [[[$block findBTerm s_axil_aclk] getNet] getITerms] 0] getInst]
set ::root_place  [lmap value [$root_buffer getLocation] { expr {double($value) / [$block getDbUnitsPerMicron]} }]

proc host_offsets {} {
    lmap corner $::env(CORNERS) { expr {[dict get $::core_means $corner] - [mean_latency s_axil_aclk $corner]} }
}

proc add_host_delay {} {
    set root_net [get_nets -of_objects [get_ports s_axil_aclk]]
    insert_buffer -net $root_net -buffer_cell $::delay_cell -location $::root_place \
        -buffer_name host_clock_delay -net_name host_clock_delay
    estimate_parasitics -placement
}

set ::core_means [dict create]
foreach corner $::env(CORNERS) {
    dict set ::core_means $corner [mean_latency clk $corner]
}

# One buffer measures the step at each corner, and the count is then chosen
# for the smallest offset over all corners.
set before [host_offsets]
add_host_delay
set after [host_offsets]
set steps [lmap start $before end $after { expr {$start - $end} }]

set best_count 1
set best_offset inf
for {set count 1} {$count <= 30} {incr count} {
    set worst [tcl::mathfunc::max {*}[lmap start $before step $steps { expr {abs($start - $count * $step)} }]]
    if {$worst < $best_offset} {
        set best_offset $worst
        set best_count $count
    }
}
for {set count 1} {$count < $best_count} {incr count} {
    add_host_delay
}
set_dont_touch [get_cells host_clock_delay*]

puts [format "Host tree delay: %d x %s, step %s ps, offset before %s ps, expected worst %.1f ps" \
    $best_count $::delay_cell [lmap step $steps { format %.1f $step }] \
    [lmap offset $before { format %.1f $offset }] $best_offset]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_trees
report_worst_slack -max
report_worst_slack -min
report_tns
