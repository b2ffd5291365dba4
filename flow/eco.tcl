# ============================================================================
# eco.tcl   Timing repair on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Layout tool settings
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}

source $::env(FLOW_DIR)/clock_report.tcl

proc read_routed_parasitics {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
    }
}

proc report_corners {} {
    puts [format "  %-6s %10s %12s %10s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    foreach corner $::env(CORNERS) {
        puts [format "  %-6s %10.1f %12.1f %10.1f %12.1f" $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# ----------------------------------------------------------------------------
# Timing as routed
# ----------------------------------------------------------------------------

read_routed_parasitics 5_4_eco_before
report_corners

set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]

# The clock nets are timed on the same extraction as the project's clock
# check, whose limit is 55 ps at every tree pin. Nets over 52 ps are
# repaired, which leaves room for the nets that the router changes after
# the repair.
source $::env(FLOW_DIR)/clock_slew.tcl
set clock_slew_limit 52
proc clock_nets_over {limit} {
    llength [lmap net [clock_tree_nets] {
        if {![llength [clock_loads_over $net $limit]]} continue
        set net
    }]
}
report_clock_slew
set clock_over [clock_nets_over $clock_slew_limit]
puts "Clock nets over $clock_slew_limit ps: $clock_over"

# Sign-off's parasitics hold a straight run of wire as one resistor, with
# its ground capacitance at the two ends and all of its coupling at the far
# one, where the flow's extraction divides it into short pieces. On a clock
# net with a straight run over 80 um, the far load can then read far more
# slew there than here. The gated trees' root nets get no rule from the tree
# builder, so each such net without a rule is given twice the spacing on
# every layer, which keeps the tracks beside it free of other wires, and is
# routed again in the repair round below. Nets that already have a rule (the
# host tree's root) keep it and their wires.
#
# The clock nets that reach no register or memory and are routed again in
# this stage then keep to M6 and M7, whose resistance is lowest: without
# that, the spaced nets took M2 and M4 along the die's edge where M6 had no
# free track beside them. A spaced net is not split: a split adds a stage to
# the registers below it, which took stream port registers outside sign-off's
# port skew.
set long_run_limit 80

# Longest straight piece of a routed net on one layer: {length x0 y0 x1 y1}
# in um, or {0} when the net has no wire.
proc longest_run {db_net} {
    set wire [$db_net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set longest [list 0]
    set previous ""
    set previous_layer ""
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [$decoder getPoint]
            set layer [[$decoder getLayer] getName]
            if {$previous ne "" && $layer eq $previous_layer} {
                lassign $previous x0 y0
                lassign $point x1 y1
                set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($units)}]
                if {$length > [lindex $longest 0]} {
                    set longest [list $length [expr {$x0 / double($units)}] [expr {$y0 / double($units)}] \
                                     [expr {$x1 / double($units)}] [expr {$y1 / double($units)}]]
                }
            }
            set previous $point
            set previous_layer $layer
        } elseif {$opcode != $odb::dbWireDecoder_RULE && $opcode != $odb::dbWireDecoder_ITERM
                  && $opcode != $odb::dbWireDecoder_BTERM} {
            # A new path, a junction or a via starts a new run.
            set previous ""
        }
    }
    $decoder -delete
    return $longest
}

set long_runs {}
foreach net [clock_tree_nets] {
    set run [longest_run [[ord::get_db_block] findNet [get_full_name $net]]]
    if {[lindex $run 0] <= $long_run_limit} continue
    lappend long_runs [list $net {*}$run]
    puts [format "Long clock run: %s %.1f um from (%.1f, %.1f) to (%.1f, %.1f)" [get_full_name $net] {*}$run]
}
puts "Clock nets with a straight run over $long_run_limit um: [llength $long_runs]"

set spaced_nets {}
foreach entry $long_runs {
    set db_net [[ord::get_db_block] findNet [get_full_name [lindex $entry 0]]]
    if {[$db_net getNonDefaultRule] ne "NULL"} {
        puts "Long clock run: [$db_net getName] keeps its rule [[$db_net getNonDefaultRule] getName]"
        continue
    }
    lappend spaced_nets $db_net
}
if {[llength $spaced_nets] > 0} {
    create_ndr -name clock_long_run -spacing *2
    foreach db_net $spaced_nets {
        assign_ndr -ndr clock_long_run -net [$db_net getName]
        set ::clock_split_nets([$db_net getName]) 1
    }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells are sized and buffers added on extracted wires. Only the nets whose
# pins changed lose their wires, and the router then mends them. Routing can
# take most of the hold margin that the tree's repair left (2.6 ps of 10 at
# FF in run pd14), so the round also runs below the flow's 10 ps hold margin.
set hold_margin 10

# Input ports take their hold budget from the mean clock arrival at the
# registers, which sign-off finds from its own extraction, and their paths
# read about 8 ps less hold there than here (scan_in[2] +0.3 ps at FF
# against +8.5 ps, run g12i). Each input path below a port margin of 20 ps
# gets a buffer in front of its endpoint.
set port_hold_margin 20
set port_ends [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 1000 \
                   -endpoint_path_count 1 -slack_max $port_hold_margin]
puts "Input paths below the port hold margin: [llength $port_ends]"

# Late captures that the routed wires left below the setup margin, as the
# post-tree hook finds them: a register that is neither in T1 nor on a port
# path, whose own launches keep the margin after one more delay step, gets
# one more delay buffer on its clock pin (run cl04: the T1 to LA class came
# out of routing at +0.6 ps after 111 late clocks at the tree).
set late_step   25
set late_cell   BUFx6f_ASAP7_75t_R
set late_margin 10
set functional_inputs  [lmap port [all_inputs] {
    if {[string match scan_* [get_full_name $port]]} continue
    set port
}]
set functional_outputs [lmap port [all_outputs] {
    if {[string match scan_* [get_full_name $port]]} continue
    set port
}]
proc on_port_path {register} {
    global functional_inputs functional_outputs
    if {[string match u_reset_sync* [get_full_name $register]]} {
        return 1
    }
    foreach {from to} [list $functional_inputs $register $register $functional_outputs] {
        if {![catch {find_timing_paths -from $from -to $to -path_delay max} paths] && $paths ne ""} {
            return 1
        }
    }
    return 0
}
set late_pins {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                      -slack_max $late_margin] {
    set end_pin [get_property $path_end endpoint]
    if {[catch {get_cells -of_objects $end_pin} register] || $register eq ""} continue
    set name [get_full_name $register]
    if {[string match u_t1.* $name] || [get_property $register is_memory]
        || [string match ICG* [get_property $register ref_name]] || [on_port_path $register]} continue
    set clock_pin [get_pins -quiet -of_objects $register -filter "name == CLK"]
    set launched  [find_timing_paths -from $register -path_delay max]
    if {$clock_pin eq "" || $launched eq ""} continue
    if {[get_property $launched slack] - $late_step < $late_margin} continue
    lappend late_pins $clock_pin
    puts [format "Late clock (routed): %s (setup slack %.1f ps, launched slack %.1f ps)" $name \
        [get_property $path_end slack] [get_property $launched slack]]
}

proc reroute_changes {name} {
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/${name}_drc.rpt -verbose 1
    global_connect
    read_routed_parasitics $name
    report_corners
    report_clock_slew
}

# A split of a routed clock net may take the input of a late clock's delay
# buffer, which repair must otherwise leave alone (run p4d stopped on one),
# so those buffers are released for the clock slew repair alone.
proc repair_routed_clock_slew {aim label} {
    set kept [get_cells -quiet {late_clock* la_clock_delay*}]
    if {[llength $kept] > 0} {
        unset_dont_touch $kept
    }
    repair_clock_slew $aim $label
    if {[llength $kept] > 0} {
        set_dont_touch $kept
    }
}

if {$setup_slack < 0 || $hold_slack < $hold_margin || [llength $port_ends] > 0 || $clock_over > 0
    || [llength $late_pins] > 0 || [llength $spaced_nets] > 0} {
    source $::env(FLOW_DIR)/grt_pre.tcl
    if {[llength $spaced_nets] > 0} {
        set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
            -clock M6-$::env(MAX_ROUTING_LAYER)
    }
    global_route -start_incremental
    foreach db_net $spaced_nets {
        odb::dbWire_destroy [$db_net getWire]
        puts "Long clock run: [$db_net getName] routed again at twice the spacing"
    }
    foreach pin $late_pins {
        insert_buffer -load_pins $pin -buffer_cell $late_cell -buffer_name late_clock -net_name late_clock
    }
    if {[llength $late_pins] > 0} {
        set_dont_touch [get_cells late_clock*]
    }
    repair_routed_clock_slew $clock_slew_limit " (routed)"
    foreach path_end $port_ends {
        insert_buffer -load_pins [get_property $path_end endpoint] -buffer_cell BUFx2_ASAP7_75t_R \
            -buffer_name port_hold -net_name port_hold
    }
    if {[llength $port_ends] > 0} {
        set_dont_touch [get_cells port_hold*]
    }
    repair_design_helper

    # The routing stage's settings hold no setup margin, so the flow's 10 ps
    # is given here, as for the late clocks above.
    repair_timing_helper -setup_margin $late_margin
    reroute_changes 5_4_eco_after
}

# A split or resized clock net is routed anew, so the nets still over are
# repaired again on the new extraction.
for {set round 2} {$round <= 3 && [clock_nets_over $clock_slew_limit] > 0} {incr round} {
    global_route -start_incremental
    repair_routed_clock_slew $clock_slew_limit " (routed, round $round)"
    reroute_changes 5_4_eco_clock$round
}

# ----------------------------------------------------------------------------
# Input port loads
# ----------------------------------------------------------------------------

# The repairs can join an input port straight to logic beside the buffers
# in front of it (s_axis_tdata[123] to a CRC funnel gate, run l4d), which
# sign-off's port check fails. Each such load gets a buffer of its own.
set bare_loads {}
foreach port [get_ports -filter "direction == input"] {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"] {
        if {[regexp {^(BUF|HB|INV|ICG)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend bare_loads $pin
    }
}
puts "Input port loads without a buffer: [llength $bare_loads]"
if {[llength $bare_loads] > 0} {
    global_route -start_incremental
    foreach pin $bare_loads {
        puts "Port load buffer on [get_full_name $pin]"
        insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_load -net_name port_load
    }
    set_dont_touch [get_cells port_load*]
    reroute_changes 5_4_eco_ports
}

# ----------------------------------------------------------------------------
# Host tree offset
# ----------------------------------------------------------------------------

# The tree stage delays the host tree at its root to the core tree's mean
# register latency on placement estimates. The routed wires lengthen the
# core tree more than the small host tree: in run p4g the offset rose from
# 13.0 ps after the tree to 26.7 ps here at the slow corner, and read 30.3 ps
# at SS in the project's clock check, against its 30 ps. So the offset is
# measured again on the routed extraction, and the root takes as many more of
# the tree stage's delay buffers (0 to 3) as give the smallest worst offset
# over the corners. A buffer's step at each corner is the mean delay of the
# tree stage's delay buffers there.
proc midway_arrival {pin corner} {
    with_output_to_variable arrival { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\((clk|s_axil_aclk) \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> clock early late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

set host_delays [get_cells -quiet host_clock_delay*]
if {![llength $host_delays]} {
    error "no host clock delay buffer from the tree stage"
}
set host_delay_cell [get_property [lindex $host_delays 0] ref_name]
set host_offsets {}
set host_steps   {}
foreach corner $::env(CORNERS) {
    lappend host_offsets [expr {[mean_latency clk $corner] - [mean_latency s_axil_aclk $corner]}]
    set delays [lmap cell $host_delays {
        expr {[midway_arrival [get_pins [get_full_name $cell]/Y] $corner]
              - [midway_arrival [get_pins [get_full_name $cell]/A] $corner]}
    }]
    lappend host_steps [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}
set host_count 0
set host_worst inf
for {set count 0} {$count <= 3} {incr count} {
    set worst [tcl::mathfunc::max {*}[lmap offset $host_offsets step $host_steps {
        expr {abs($offset - $count * $step)}
    }]]
    if {$worst < $host_worst} {
        set host_worst $worst
        set host_count $count
    }
}
puts [format "Host tree offset (routed): %s ps at %s, step %s ps, %d more %s, expected worst %.1f ps" \
    [lmap offset $host_offsets { format %.1f $offset }] $::env(CORNERS) \
    [lmap step $host_steps { format %.1f $step }] $host_count $host_delay_cell $host_worst]

if {$host_count > 0} {
    set setup_before [worst_slack -max]
    global_route -start_incremental
    set block [ord::get_db_block]
    set root_net [get_nets -of_objects [get_ports s_axil_aclk]]
    set root_load [lindex [get_pins -of_objects $root_net -filter "direction == input"] 0]
    set root_place [lmap value [[$block findInst [get_full_name [get_cells -of_objects $root_load]]] getLocation] {
        expr {double($value) / [$block getDbUnitsPerMicron]}
    }]
    unset_dont_touch $host_delays
    for {set count 0} {$count < $host_count} {incr count} {
        insert_buffer -net [get_nets -of_objects [get_ports s_axil_aclk]] -buffer_cell $host_delay_cell \
            -location $root_place -buffer_name host_clock_delay -net_name host_clock_delay
    }
    set_dont_touch [get_cells host_clock_delay*]
    reroute_changes 5_4_eco_host

    # The host registers' paths to and from the core now meet a later host
    # clock. Should that lower the worst setup slack below zero or below its
    # value before, or take hold below zero, they are repaired once more.
    # Misses that were there before are left to the next step.
    set setup_after [worst_slack -max]
    if {($setup_after < 0 && $setup_after < $setup_before - 0.05) || [worst_slack -min] < 0} {
        global_route -start_incremental
        repair_timing_helper -setup_margin 0
        reroute_changes 5_4_eco_host_repair
    }
}

# ----------------------------------------------------------------------------
# Last setup misses
# ----------------------------------------------------------------------------

# A register that still misses setup after the routed repair takes its SLVT
# twin, whose setup time is shorter and whose outline and pins match (run
# p4f: two LVT registers of LA's o_reg, 0.6 ps short at sign-off).
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max 0] {
    set end_pin [get_property $path_end endpoint]
    if {[catch {get_cells -of_objects $end_pin} register] || $register eq ""} continue
    set master [get_property $register ref_name]
    if {![regexp {^(SDF|DFF)(.*_ASAP7_75t_)(L|R)$} $master -> kind stem]} continue
    set twin [get_lib_cells -quiet */${kind}${stem}SL]
    if {$twin eq ""} continue
    replace_cell $register [lindex $twin 0]
    puts [format "Setup miss: %s from %s to SLVT (setup slack %.1f ps)" [get_full_name $register] $master \
              [get_property $path_end slack]]
}
report_corners

# ----------------------------------------------------------------------------
# Threshold recovery
# ----------------------------------------------------------------------------

# SLVT cells leak about ten times as much as LVT ones, and LVT cells about
# eight times as much as RVT ones (specification 13.2), so every SLVT cell
# whose paths keep the flow's setup margin becomes LVT, and then every LVT
# cell that still can becomes RVT. The outlines and pins match, so no wire
# changes. Hold only gains, and is reported again with the setup slack.
source $::env(FLOW_DIR)/vt_recover.tcl
vt_recover $late_margin {150 80 50 30 20 15} SL L
vt_recover $late_margin {150 80 50 30 20} L R
report_corners

report_clock_trees

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
