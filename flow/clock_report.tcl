# ============================================================================
# clock_report.tcl   Insertion delay, skew and offset of both trees
# ============================================================================

# Latency of each rising-edge register of a clock at one corner, midway
# between the early and late arrival. Memories and clock gates are no
# register sinks and are left out.
proc register_latencies {clock corner} {
    set latencies {}
    set pattern "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)"
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set inst [get_cells -of_objects $pin]
        if {[get_property $inst is_memory] || [string match ICG* [get_property $inst ref_name]]} continue
        with_output_to_variable arrival { report_arrival -scene $corner -digits 3 $pin }
        if {[regexp $pattern $arrival -> early late]} {
            lappend latencies [expr {($early + $late) / 2.0}]
        }
    }
    return $latencies
}

proc mean_latency {clock corner} {
    set latencies [register_latencies $clock $corner]
    expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}
}

proc report_clock_trees {} {
    puts "Clock trees (ps, register arrivals midway between early and late)"
    puts [format "  %-6s %-12s %6s %8s %8s %8s %8s" corner clock sinks mean lowest highest skew]
    foreach corner $::env(CORNERS) {
        set means {}
        foreach clock {clk s_axil_aclk} {
            set latencies [register_latencies $clock $corner]
            set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
            set lowest  [tcl::mathfunc::min {*}$latencies]
            set highest [tcl::mathfunc::max {*}$latencies]
            lappend means $mean
            puts [format "  %-6s %-12s %6d %8.1f %8.1f %8.1f %8.1f" $corner $clock [llength $latencies] \
                $mean $lowest $highest [expr {$highest - $lowest}]]
        }
        puts [format "  %-6s %-12s %6s %8.1f" $corner offset "" [expr {[lindex $means 0] - [lindex $means 1]}]]
    }
    puts "Unit clock gates (ps, arrival at the clock pin midway between early and late)"
    puts [format "  %-26s %8s %8s" gate {*}$::env(CORNERS)]
    foreach gate [get_cells -hierarchical *_gate.u_icg] {
        set arrivals {}
        foreach corner $::env(CORNERS) {
            with_output_to_variable arrival { report_arrival -scene $corner -digits 3 [get_pins [get_full_name $gate]/CLK] }
            if {![regexp {\((clk|s_axil_aclk) \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> clock early late]} {
                error "no clock arrival at [get_full_name $gate]/CLK"
            }
            lappend arrivals [format %.1f [expr {($early + $late) / 2.0}]]
        }
        puts [format "  %-26s %8s %8s" [get_full_name $gate] {*}$arrivals]
    }
    foreach corner $::env(CORNERS) {
        report_clock_skew -setup -scenes $corner -digits 1
    }
    report_path_skew 100
}

# Launch less capture latency on the worst setup paths between registers,
# each taken late at the launching clock pin and early at the capturing one,
# at the slow corner. A positive skew is adverse: the capture clock arrives
# first.
proc late_clock_arrival {pin corner} {
    with_output_to_variable arrival { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\((clk|s_axil_aclk) \^\) r [-0-9.]+:([-0-9.]+)} $arrival -> clock late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $late
}

proc report_path_skew {count} {
    set corner [lindex $::env(CORNERS) 0]
    set skews {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
                          -scene $corner] {
        set start [get_property $path_end startpoint]
        if {[catch {get_cells -of_objects $start} register] || $register eq ""} continue
        set clock_pin [get_pins -quiet -of_objects $register -filter "name == CLK"]
        if {$clock_pin eq "" || [get_property $path_end endpoint_clock] eq ""} continue
        set launch [late_clock_arrival $clock_pin $corner]
        lappend skews [expr {$launch - [$path_end target_clk_delay] * 1e12}]
    }
    if {$skews eq ""} {
        puts "Skew on the worst $count setup paths: no register-to-register path"
        return
    }
    set adverse [llength [lmap skew $skews { if {$skew <= 0} continue; set skew }]]
    puts [format "Skew on the worst %d setup paths at %s (%d between registers): mean %.1f ps, largest %.1f ps, %d adverse" \
        $count $corner [llength $skews] [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}] \
        [tcl::mathfunc::max {*}$skews] $adverse]
}
