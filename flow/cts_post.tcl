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

# Sign-off holds the registers on port paths within 5% of the period of the
# mean clock arrival, so no clock step below moves one of them (an early
# reset synchronizer stage was 44.4 ps early at SS, run g12i). Sign-off
# counts the reset synchronizers among them. The scan ports are left out,
# since scan_en is free here and reaches every scan cell.
set ::functional_inputs  [lmap port [all_inputs] {
    if {[string match scan_* [get_full_name $port]]} continue
    set port
}]
set ::functional_outputs [lmap port [all_outputs] {
    if {[string match scan_* [get_full_name $port]]} continue
    set port
}]
proc on_port_path {register} {
    if {[string match u_reset_sync* [get_full_name $register]]} {
        return 1
    }
    foreach {from to} [list $::functional_inputs $register $register $::functional_outputs] {
        if {![catch {find_timing_paths -from $from -to $to -path_delay max} paths] && $paths ne ""} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Early clocks for late launches
# ----------------------------------------------------------------------------

# The request registers of the layers (rf_want, rf_address) select the
# register file's 128-bit read data for the next layer, through the
# arbitration and a long wire, and launch about 57 ps after the registers
# that capture the data. Those paths missed by up to 31 ps at SS, while the
# registers' own inputs kept about 95 ps (run x1). A register that starts a
# path with less than the launch margin below and whose data input keeps
# more than the input margin is therefore clocked from the net above its
# leaf buffer, one buffer stage (about 50 ps at SS) ahead of the rest of its
# branch. Routing took up to 15 ps from such paths after this step (run x6),
# which the launch margin covers. Hold repair below mends the inputs. T1's
# registers are never advanced, since T1's gated branch already leads its
# memories in the CRC loop.
#
# The net above a leaf buffer can be a trunk that spans the die, and a pin
# that joins it far from its other loads can take it over the clock slew
# limit once routed. A register more than 10 um from its leaf buffer is
# therefore driven from a buffer of its own on that net, placed beside it.
set launch_margin 25
set input_margin  70
set beside        10
set early_cell    BUFx4f_ASAP7_75t_R
set block [ord::get_db_block]
set launches [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                      -slack_max $launch_margin] {
    set start [get_property $path_end startpoint]
    if {[catch {get_cells -of_objects $start} register] || $register eq ""} continue
    set name [get_full_name $register]
    if {[dict exists $launches $name] || [string match u_t1.* $name] || [on_port_path $register]} continue
    dict set launches $name 1
}
foreach name [dict keys $launches] {
    set data_pin [get_pins -quiet -of_objects [get_cells $name] -filter "name == D"]
    if {$data_pin eq ""} continue
    set data_paths [find_timing_paths -to $data_pin -path_delay max]
    if {$data_paths eq "" || [get_property $data_paths slack] < $input_margin} continue
    set instance [$block findInst $name]
    set clock_pin [$instance findITerm CLK]
    set leaf_net [$clock_pin getNet]
    set leaf_buffer ""
    foreach pin [$leaf_net getITerms] {
        if {[$pin isOutputSignal]} {
            set leaf_buffer [$pin getInst]
        }
    }
    if {$leaf_buffer eq "" || ![string match clkbuf_* [$leaf_buffer getName]]} continue
    set parent_net [[$leaf_buffer findITerm A] getNet]
    set units      [$block getDbUnitsPerMicron]
    lassign [$instance getLocation] register_x register_y
    lassign [$leaf_buffer getLocation] buffer_x buffer_y
    set distance [expr {(abs($register_x - $buffer_x) + abs($register_y - $buffer_y)) / double($units)}]
    $clock_pin disconnect
    $clock_pin connect $parent_net
    set how "on the net"
    if {$distance > $beside} {
        insert_buffer -load_pins [get_pins -of_objects [get_cells $name] -filter "name == CLK"] \
            -buffer_cell $early_cell -location [list [expr {$register_x / double($units)}] \
            [expr {$register_y / double($units)}]] -buffer_name early_clock -net_name early_clock
        set how "by a buffer of its own"
    }
    puts [format "Early clock: %s from %s to %s %s, %.1f um from its leaf buffer (input slack %.1f ps)" $name \
        [$leaf_net getName] [$parent_net getName] $how $distance [get_property $data_paths slack]]
}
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

# ----------------------------------------------------------------------------
# Late branch for LA
# ----------------------------------------------------------------------------

# T1's request registers start the register file read that LA's o_reg
# captures, and T1's gated branch runs about 50 ps slower than LA's below
# their gates (run g12i, sign-off at SS). T1's branch cannot be advanced,
# because its crc_state and carry close the CRC loop against T1's memories,
# so LA's whole branch is delayed below its gate instead, by one buffer
# stage while every path from LA to another unit keeps the setup margin
# after that stage.
proc register_cells {pattern} {
    set matched {}
    set others {}
    foreach cell [all_registers -cells] {
        if {[string match $pattern [get_full_name $cell]] && ![get_property $cell is_memory]} {
            lappend matched $cell
        } else {
            lappend others $cell
        }
    }
    list $matched $others
}

set la_delay_cell BUFx6f_ASAP7_75t_R
set la_step       25
lassign [register_cells u_la.*] la_registers other_registers
set la_paths [find_timing_paths -from $la_registers -to $other_registers -path_delay max]
set la_slack [expr {$la_paths eq "" ? inf : [get_property $la_paths slack]}]
if {$la_slack - $la_step > $::env(SETUP_SLACK_MARGIN)} {
    set la_gate_net [get_nets -of_objects [get_pins u_la.u_gate.u_icg/GCLK]]
    insert_buffer -net [get_full_name $la_gate_net] -buffer_cell $la_delay_cell \
        -buffer_name la_clock_delay -net_name la_clock_delay
    set_dont_touch [get_cells la_clock_delay*]
    estimate_parasitics -placement
    puts [format "LA branch delayed by one %s (paths from LA to other units had %.1f ps)" $la_delay_cell $la_slack]
} else {
    puts [format "LA branch kept (paths from LA to other units have %.1f ps)" $la_slack]
}

# ----------------------------------------------------------------------------
# Late clocks for early captures
# ----------------------------------------------------------------------------

# A register that still misses setup is moved behind one or more delay
# buffers on its own leaf net, only as far as every path that it launches
# keeps the setup margin after the delay. T1's registers are left as they
# are. The buffer is one that keeps the clock slew within the aim at a leaf
# (a BUFx4 gave 55.6 ps at SS, run g12i). Repair then runs again, for hold
# too.
set delay_step    25
set late_groups   [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                      -slack_max $::env(SETUP_SLACK_MARGIN)] {
    set end_pin [get_property $path_end endpoint]
    if {[catch {get_cells -of_objects $end_pin} register] || $register eq ""} continue
    set name [get_full_name $register]
    if {[string match u_t1.* $name] || [get_property $register is_memory]
        || [string match ICG* [get_property $register ref_name]] || [on_port_path $register]} continue
    set clock_pin [get_pins -quiet -of_objects $register -filter "name == CLK"]
    if {$clock_pin eq ""} continue
    set launched [find_timing_paths -from $register -path_delay max]
    if {$launched eq ""} continue
    set needed  [expr {$::env(SETUP_SLACK_MARGIN) - [get_property $path_end slack]}]
    set allowed [expr {[get_property $launched slack] - $::env(SETUP_SLACK_MARGIN)}]
    set count   [expr {min(int(ceil($needed / $delay_step)), int(floor($allowed / $delay_step)), 3)}]
    if {$count < 1} continue
    set leaf_net [get_full_name [get_nets -of_objects $clock_pin]]
    dict lappend late_groups [list $leaf_net $count] [get_full_name $clock_pin]
    puts [format "Late clock: %s by %d (setup slack %.1f ps, launched slack %.1f ps)" $name $count \
        [get_property $path_end slack] [get_property $launched slack]]
}
dict for {group pins} $late_groups {
    lassign $group leaf_net count
    for {set step 0} {$step < $count} {incr step} {
        insert_buffer -load_pins [get_pins $pins] -buffer_cell $la_delay_cell \
            -buffer_name late_clock -net_name late_clock
    }
}
if {[dict size $late_groups] > 0} {
    set_dont_touch [get_cells late_clock*]
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# The tree builder leaves some trunk nets over the aim, and the steps above
# add loads and buffers of their own, so every clock net over the aim gets
# a larger driver on the placement estimate before the last timing repair.
# Nets are not split here: a split adds a stage to a branch of the balanced
# tree (four splits in a row on the root net in run cl03), so only the
# routed repair splits a net, once, where it is over the limit's margin.
source $::env(FLOW_DIR)/clock_slew.tcl
set clock_changes [repair_clock_slew $::clock_slew_aim " (tree)" 0]
estimate_parasitics -placement
report_clock_slew

if {[dict size $late_groups] > 0 || $clock_changes > 0} {
    repair_timing_helper
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_trees
report_worst_slack -max
report_worst_slack -min
report_tns
