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
    || [llength $late_pins] > 0} {
    source $::env(FLOW_DIR)/grt_pre.tcl
    global_route -start_incremental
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
