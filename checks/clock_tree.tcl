# ============================================================================
# clock_tree.tcl   Insertion delay, skew, offset and slew of the clocks
# ============================================================================

set corner  $::env(CHECK_CORNER)
set mode    $::env(CHECK_MODE)
set offset_limit 30.0

# A run on other parasitics than the project's extraction names them in its
# result lines.
set label [expr {[info exists ::env(CHECK_LABEL)] && $::env(CHECK_LABEL) ne "" ? " $::env(CHECK_LABEL)" : ""}]

# A clock-path slew limit may be set anywhere in the constraints, so the
# command records the value that it is given.
set slew_limits {}
rename ::sta::set_max_transition ::sta::set_max_transition_unrecorded
catch {rename ::set_max_transition {}}
proc ::sta::set_max_transition {args} {
    if {"-clock_path" in $args} {
        lappend ::slew_limits [lindex [lsearch -all -inline -not -glob $args -*] 0]
    }
    uplevel 1 [list ::sta::set_max_transition_unrecorded {*}$args]
}
interp alias {} ::set_max_transition {} ::sta::set_max_transition

source [file dirname [info script]]/load_design.tcl

# ----------------------------------------------------------------------------
# Skew on setup paths
# ----------------------------------------------------------------------------

# Launch less capture clock arrival at the registers of a path, late and
# early with the derates, before the common-path credit. A positive skew is
# adverse. The class from T1's request registers to LA is reported with the
# slack of LA's own paths back into T1 and the T1 and T2 memories, which
# the skew trades against (specification, section 6.3).
proc path_skew {path_end} {
    set start [get_property $path_end startpoint]
    set end   [get_property $path_end endpoint]
    if {[$start is_top_level_port] || [$end is_top_level_port]} { return "" }
    set launch  [get_pins -quiet [get_full_name [get_cells -of_objects $start]]/CLK]
    set capture [get_pins -quiet [get_full_name [get_cells -of_objects $end]]/CLK]
    if {$launch eq "" || $capture eq ""} { return "" }
    expr {[get_property $launch arrival_max_rise] - [get_property $capture arrival_min_rise]}
}

proc register_cells {pattern} {
    lmap cell [all_registers -cells] {
        if {![string match $pattern [get_full_name $cell]] || [get_property $cell is_memory]} continue
        set cell
    }
}

proc memory_cells {pattern} {
    lmap cell [get_cells -quiet $pattern] {
        if {![get_property $cell is_memory]} continue
        set cell
    }
}

proc worst_slack_between {from to delay} {
    set paths [find_timing_paths -from $from -to $to -path_delay $delay]
    expr {$paths eq "" ? "none" : [format %.1f [get_property $paths slack]]}
}

set path_skews {}
set class_skews {}
if {$mode eq "func"} {
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1] {
        set path_value [path_skew $path_end]
        if {$path_value ne ""} { lappend path_skews $path_value }
    }
    foreach path_end [find_timing_paths -from [register_cells u_t1.*] -to [register_cells u_la.*] \
                          -path_delay max -group_path_count 100 -endpoint_path_count 1] {
        set path_value [path_skew $path_end]
        if {$path_value ne ""} { lappend class_skews [list $path_value [get_property $path_end slack]] }
    }
    if {![llength $path_skews] || ![llength $class_skews]} {
        puts "fault: no register-to-register setup path to measure skew on"
        exit 1
    }

    # LA's clock leads T1's gated branch, so LA's paths into T1's registers
    # and into the T1 and T2 memories carry the hold exposure and the setup
    # slack that the skew gives away.
    set la_registers  [register_cells u_la.*]
    set t1_registers  [register_cells u_t1.*]
    set table_memories [concat [memory_cells u_t1.*] [memory_cells u_t2.*]]
    if {![llength $la_registers] || ![llength $t1_registers] || ![llength $table_memories]} {
        puts "fault: no LA or T1 register or table memory found"
        exit 1
    }
    set reverse [dict create]
    foreach {key to} [list registers $t1_registers memories $table_memories] {
        foreach delay {max min} {
            dict set reverse $key $delay [worst_slack_between $la_registers $to $delay]
        }
    }
}

# Insertion delays are compared without on-chip variation.
unset_timing_derate

# ----------------------------------------------------------------------------
# Clock tree pins and sinks
# ----------------------------------------------------------------------------

proc tree_of {clock} {
    set pins {}
    set sinks {}
    set queue [list [get_nets -of_objects [get_ports $clock]]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach pin [get_pins -quiet -of_objects $net] {
            lappend pins $pin
            if {[get_property $pin direction] ne "input"} continue
            set cell [get_cells -of_objects $pin]
            set reference [get_property $cell ref_name]
            set cell_pin [get_property [get_property $pin liberty_port] name]
            if {[regexp {^(SDF|DFF|fakeram)} $reference] || ([string match ICG* $reference] && $cell_pin ne "CLK")} {
                lappend sinks $pin
                continue
            }

            # Buffers, inverters and clock gates pass the clock on. Any other
            # cell (a mux or a gate) is followed too, and named.
            if {!([regexp {^(BUF|INV|HB|CKINV)} $reference] || [string match ICG* $reference])} {
                puts "note: $clock passes through [get_full_name $pin] ($reference)"
            }
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend pins $output
                lappend queue [get_nets -of_objects $output]
            }
        }
    }
    return [list $pins $sinks]
}

# ----------------------------------------------------------------------------
# Insertion delay, skew and slew of each clock
# ----------------------------------------------------------------------------

set worst_slew 0.0
set worst_pin ""
set over {}
set limit [expr {[llength $slew_limits] ? [tcl::mathfunc::min {*}$slew_limits] : ""}]

puts [format "%-12s %6s %9s %9s %9s %9s   (ps, %s, %s)" clock sinks earliest mean latest skew $corner $mode]
foreach clock {clk s_axil_aclk} {
    lassign [tree_of $clock] pins sinks
    set arrivals {}
    set untimed 0
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            lappend arrivals $arrival
        } else {
            incr untimed
        }
    }
    if {![llength $arrivals] || ($untimed && $mode eq "func")} {
        puts "fault: $clock has [llength $arrivals] timed sinks and $untimed untimed ones"
        exit 1
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest   [tcl::mathfunc::max {*}$arrivals]
    set mean     [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
    dict set insertion $clock $mean
    dict set skew $clock [expr {$latest - $earliest}]
    puts [format "%-12s %6d %9.1f %9.1f %9.1f %9.1f" $clock [llength $sinks] $earliest $mean $latest [expr {$latest - $earliest}]]

    set clock_worst 0.0
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        set clock_worst [expr {max($clock_worst, $slew)}]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
        if {$limit ne "" && $slew > $limit} {
            lappend over [format "%s %.1f" [get_full_name $pin] $slew]
        }
    }
    puts [format "%-12s %6d tree pins, worst slew %.1f ps" "" [llength $pins] $clock_worst]
    dict set tree_slew $clock $clock_worst
}
set tree_slews [join [lmap clock {clk s_axil_aclk} { format "%s %.1f" $clock [dict get $tree_slew $clock] }] ", "]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
    set offset [expr {abs([dict get $insertion clk] - [dict get $insertion s_axil_aclk])}]
    set ok [expr {$offset <= $offset_limit}]
    puts [format "RESULT clock%s offset %s | %.1f ps (clk %.1f skew %.1f, s_axil_aclk %.1f skew %.1f) | at most %.0f ps | %s" \
        $label $corner $offset [dict get $insertion clk] [dict get $skew clk] \
        [dict get $insertion s_axil_aclk] [dict get $skew s_axil_aclk] $offset_limit [expr {$ok ? "PASS" : "FAIL"}]]
    # T1's memories against its gated registers, the skew of the CRC loop
    # budget (specification, section 6.3)
    set macro_arrivals    [lmap cell [get_cells -quiet u_t1.*] {
        if {![get_property $cell is_memory]} continue
        get_property [get_pins [get_full_name $cell]/clk] arrival_max_rise
    }]
    set register_arrivals [lmap cell [register_cells u_t1.*] {
        get_property [get_pins [get_full_name $cell]/CLK] arrival_max_rise
    }]
    if {![llength $macro_arrivals] || ![llength $register_arrivals]} {
        puts "fault: no T1 memory or register clock pin found"
        exit 1
    }
    set macro_mean    [expr {[tcl::mathop::+ {*}$macro_arrivals] / [llength $macro_arrivals]}]
    set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
    puts [format "RESULT clock%s t1_macro_skew %s | T1 memories %.1f ps (%.1f to %.1f), T1 registers %.1f ps mean, memories later by %.1f ps | reported | INFO" \
        $label $corner $macro_mean [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals] \
        $register_mean [expr {$macro_mean - $register_mean}]]

    set mean_skew  [expr {[tcl::mathop::+ {*}$path_skews] / [llength $path_skews]}]
    set adverse    [llength [lmap value $path_skews { if {$value <= 0} continue; set value }]]
    puts [format "RESULT clock%s path_skew %s | worst 100 setup paths: mean %.1f ps, largest %.1f ps, %d of %d adverse | reported | INFO" \
        $label $corner $mean_skew [tcl::mathfunc::max {*}$path_skews] $adverse [llength $path_skews]]
    set class_worst [tcl::mathfunc::max {*}[lmap entry $class_skews { lindex $entry 0 }]]
    set class_slack [tcl::mathfunc::min {*}[lmap entry $class_skews { lindex $entry 1 }]]
    puts [format "RESULT clock%s t1_to_la_skew %s | %.1f ps adverse at most on %d paths, worst slack %.1f ps | reported | INFO" \
        $label $corner $class_worst [llength $class_skews] $class_slack]
    puts [format "RESULT clock%s la_reverse %s | LA to T1 registers setup %s hold %s ps, LA to T1 and T2 memories setup %s hold %s ps | reported | INFO" \
        $label $corner [dict get $reverse registers max] [dict get $reverse registers min] \
        [dict get $reverse memories max] [dict get $reverse memories min]]
} else {
    set ok 1
}

foreach entry [lrange $over 0 9] {
    puts "over: $entry"
}
if {$limit eq ""} {
    puts [format "RESULT clock%s slew %s %s | %.1f ps at %s (%s) | no clock-path limit in the constraints | N/A" \
        $label $corner $mode $worst_slew $worst_pin $tree_slews]
} else {
    set slew_ok [expr {[llength $over] == 0}]
    set ok [expr {$ok && $slew_ok}]
    puts [format "RESULT clock%s slew %s %s | %.1f ps at %s, %d pins over (%s) | at most %s ps | %s" \
        $label $corner $mode $worst_slew $worst_pin [llength $over] $tree_slews $limit [expr {$slew_ok ? "PASS" : "FAIL"}]]
}
exit [expr {$ok ? 0 : 1}]
