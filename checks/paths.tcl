# ============================================================================
# paths.tcl   Worst setup and hold paths of the routed layout
# ============================================================================

# The layout tool runs this file once for each corner and mode, and it
# writes one row a path to PATHS_OUT. Run by tclsh with PATHS_REPORT set, it
# gathers those rows into the report instead.

# ----------------------------------------------------------------------------
# Report step
# ----------------------------------------------------------------------------

if {[info exists ::env(PATHS_REPORT)]} {
    set report $::env(PATHS_REPORT)
    set folder [file dirname $report]

    proc fault {text} {
        puts "fault: $text"
        exit 1
    }

    proc rows_of {kind group check mode} {
        set found {}
        foreach row $::rows {
            if {[lrange $row 0 3] eq [list $kind $group $check $mode]} { lappend found $row }
        }
        if {![llength $found]} { fault "no $check path for $group in $mode" }
        return $found
    }

    proc path_line {label row} {
        lassign $row kind group check mode corner slack arrival skew launch capture delay stage stage_delay share start end
        format "%-14s %-5s %7.1f %7.1f %6.1f  %-24s %6.1f %3.0f%%  %-*s  %s -> %s" \
            $label $check $slack $arrival $skew $launch>$capture $stage_delay $share $::stage_width $stage $start $end
    }

    set rows {}
    foreach run {SS_func FF_func SS_scan_shift FF_scan_shift} {
        set file $folder/$run.tsv
        if {![file exists $file]} { fault "$file is missing" }
        set input [open $file]
        foreach line [split [string trimright [read $input] \n] \n] {
            set row [split $line \t]
            if {[llength $row] != 16} { fault "$file: unread row '$line'" }
            lappend rows $row
        }
        close $input
    }

    set interfaces {
        stream_in   "stream input"
        stream_out  "stream output"
        host_in     "host input"
        host_out    "host output"
        clk_host    "clk -> host"
        host_clk    "host -> clk"
        crc_state   "crc regs->T1"
        crc_macro   "crc T1->T1"
        crc_words   "crc T1->regs"
        crc_self    "crc regs->regs"
        decode      "decode"
        t1_la       "T1 regs->LA"
        la_t1       "LA->T1 regs"
        la_tables   "LA->T1,T2 mem"
    }
    set stage_width [tcl::mathfunc::max {*}[lmap row $rows { string length [lindex $row 11] }]]
    set columns [format "%-14s %-5s %7s %7s %6s  %-24s %6s %4s  %-*s  %s" \
        "" check slack arrival skew launch>capture stage share $stage_width "dominant stage" "startpoint -> endpoint"]

    set lines {}
    lappend lines "Worst paths of the routed layout, times in ps" ""
    lappend lines "Layout $::env(PATHS_DEF), parasitics $::env(PATHS_SPEF_SS) (SS) and $::env(PATHS_SPEF_FF) (FF)"
    lappend lines "Setup is timed at SS and hold at FF, one corner a run. Skew is the capture clock latency less the"
    lappend lines "launch one, without reconvergence credit, and a port takes the latency of the register that its"
    lappend lines "budget counts from. The dominant stage is the cell or net of largest delay, and its share is of"
    lappend lines "the data delay from the launching clock pin or input port. The CRC registers are crc_state and"
    lappend lines "carry of u_t1, and T1 stands for its three lane macros, entered at their address pins." ""

    # ------------------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------------------

    lappend lines "1. Summary"
    lappend lines [format "%-16s %-11s %9s %9s" group mode "setup SS" "hold FF"]
    foreach mode {func scan_shift} {
        set setup [lindex [rows_of worst all setup $mode] 0 5]
        set hold  [lindex [rows_of worst all hold $mode] 0 5]
        lappend lines [format "%-16s %-11s %9.1f %9.1f" "all paths" $mode $setup $hold]
    }
    set crc_setup {}
    set crc_hold {}
    foreach {group label} $interfaces {
        set setup [lindex [rows_of interface $group setup func] 0 5]
        set hold  [lindex [rows_of interface $group hold func] 0 5]
        if {[string match crc_* $group]} {
            lappend crc_setup $setup
            lappend crc_hold $hold
            continue
        }
        lappend lines [format "%-16s %-11s %9.1f %9.1f" $label func $setup $hold]
    }
    lappend lines [format "%-16s %-11s %9.1f %9.1f" "crc loop" func \
        [tcl::mathfunc::min {*}$crc_setup] [tcl::mathfunc::min {*}$crc_hold]]
    lappend lines ""

    # ------------------------------------------------------------------------
    # Five worst paths of each mode
    # ------------------------------------------------------------------------

    lappend lines "2. Five worst paths of each mode" $columns
    foreach mode {func scan_shift} {
        foreach check {setup hold} {
            foreach row [rows_of worst all $check $mode] {
                lappend lines [path_line $mode $row]
            }
        }
    }
    lappend lines ""

    # ------------------------------------------------------------------------
    # Worst path of each interface
    # ------------------------------------------------------------------------

    lappend lines "3. Worst path of each interface in func" $columns
    foreach check {setup hold} {
        foreach {group label} $interfaces {
            lappend lines [path_line $label [lindex [rows_of interface $group $check func] 0]]
        }
    }

    set output [open $report w]
    puts $output [join $lines \n]
    close $output

    # ------------------------------------------------------------------------
    # Results
    # ------------------------------------------------------------------------

    foreach mode {func scan_shift} {
        foreach check {setup hold} corner {SS FF} {
            set row [lindex [rows_of worst all $check $mode] 0]
            puts [format "RESULT worst %s path %s %s | %.1f ps, %s -> %s | reported, not judged | INFO" \
                $check $mode $corner [lindex $row 5] [lindex $row 14] [lindex $row 15]]
        }
    }
    foreach check {setup hold} {
        set worst_row {}
        foreach {group label} $interfaces {
            set row [lindex [rows_of interface $group $check func] 0]
            if {$worst_row eq "" || [lindex $row 5] < [lindex $worst_row 5]} {
                set worst_row $row
                set worst_label $label
            }
        }
        puts [format "RESULT worst interface %s path func | %.1f ps in %s | reported, not judged | INFO" \
            $check [lindex $worst_row 5] $worst_label]
    }
    puts "report: $report"
    exit 0
}

# ----------------------------------------------------------------------------
# Layout, corner and mode
# ----------------------------------------------------------------------------

set corner $::env(CHECK_CORNER)
set mode   $::env(CHECK_MODE)
set output_file $::env(PATHS_OUT)

# Setup is timed at the slow corner and hold at the fast one.
switch $corner {
    SS      { set check setup; set side max }
    FF      { set check hold;  set side min }
    default { puts "fault: no check is timed at corner $corner"; exit 1 }
}

# Port budgets count from a register near the mean clock arrival, which
# the constraints find only once the tree is built. The register named for
# each input port is recorded so that the port's launch latency can be given.
set ::clock_tree_built 1
set reference_pins [dict create]
rename ::sta::set_input_delay ::sta::set_input_delay_unrecorded
catch {rename ::set_input_delay {}}
proc ::sta::set_input_delay {args} {
    set at [lsearch -exact $args -reference_pin]
    if {$at >= 0} {
        foreach port [lindex $args end] {
            dict set ::reference_pins [get_full_name $port] [lindex $args $at+1]
        }
    }
    uplevel 1 [list ::sta::set_input_delay_unrecorded {*}$args]
}
interp alias {} ::set_input_delay {} ::sta::set_input_delay

source [file dirname [info script]]/load_design.tcl

# ----------------------------------------------------------------------------
# Path figures
# ----------------------------------------------------------------------------

proc ps {seconds} {
    expr {$seconds * 1e12}
}

proc is_port {pin} {
    $pin is_top_level_port
}

# Latency of the launching clock at the startpoint's clock pin, or at the
# reference register of an input port
proc launch_latency {path_end} {
    global side
    set start [$path_end startpoint]
    if {[is_port $start]} {
        set name [get_full_name $start]
        if {![dict exists $::reference_pins $name]} { return 0.0 }
        return [get_property [dict get $::reference_pins $name] arrival_${side}_rise]
    }
    set pins [[$path_end path] pins]
    set clock_pin [lindex $pins [llength [$path_end points]]]
    if {$clock_pin eq "" || [is_port $clock_pin]
        || [get_full_name [$clock_pin instance]] ne [get_full_name [$start instance]]} {
        error "no clock pin found before [get_full_name $start]"
    }
    set latency [get_property $clock_pin arrival_${side}_rise]
    if {![string is double -strict $latency] || abs($latency) > 1e6} {
        error "[get_full_name $clock_pin] has no rising clock arrival"
    }
    return $latency
}

proc stage_name {pin} {
    set instance [$pin instance]
    format "%s (%s)" [get_full_name $instance] [get_property $instance ref_name]
}

# One row: slack, arrival, skew, clocks, data delay and its largest stage
proc path_row {kind group path_end} {
    global check corner mode
    set points [$path_end points]
    set launch [launch_latency $path_end]
    set capture [ps [$path_end target_clk_delay]]
    set first [lindex $points 0]
    set first_pin [$first pin]

    # The register's clock-to-output arc is the first stage. A port's path
    # starts at the port, after its external delay and driver.
    if {[is_port $first_pin]} {
        set origin [ps [$first arrival]]
        set stage_delay 0.0
        set stage ""
    } else {
        set origin $launch
        set stage_delay [expr {[ps [$first arrival]] - $launch}]
        set stage "startpoint ([get_property [$first_pin instance] ref_name])"
    }
    set previous $first
    foreach point [lrange $points 1 end] {
        set delay [expr {[ps [$point arrival]] - [ps [$previous arrival]]}]
        if {$delay > $stage_delay} {
            set stage_delay $delay
            set from [$previous pin]
            set to [$point pin]
            if {![is_port $from] && ![is_port $to] && [get_full_name [$from instance]] eq [get_full_name [$to instance]]} {
                set stage [stage_name $to]
            } else {
                set load [expr {[is_port $to] ? $from : $to}]
                set stage "net [get_full_name [get_nets -of_objects $load]]"
            }
        }
        set previous $point
    }
    set data_delay [expr {[ps [$previous arrival]] - $origin}]
    if {$stage eq "" || $data_delay <= 0} {
        error "no data delay on the path to [get_full_name [$path_end endpoint]]"
    }
    list $kind $group $check $mode $corner \
        [format %.1f [ps [$path_end slack]]] [format %.1f [ps [$path_end data_arrival_time]]] \
        [format %.1f [expr {$capture - $launch}]] \
        [get_name [$path_end startpoint_clock]] [get_name [$path_end target_clk]] \
        [format %.1f $data_delay] $stage [format %.1f $stage_delay] \
        [format %.0f [expr {100.0 * $stage_delay / $data_delay}]] \
        [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]
}

# The worst paths, one an endpoint
proc worst_paths {count args} {
    global side
    set found [sta::find_timing_paths -path_delay $side -group_path_count $count \
        -endpoint_path_count 1 -sort_by_slack {*}$args]
    lrange $found 0 [expr {$count - 1}]
}

proc objects {what pattern} {
    set found [get_$what -quiet $pattern]
    if {![llength $found]} { error "no $what match $pattern" }
    return $found
}

proc registers_of {pattern} {
    set found [lmap cell [get_cells -quiet $pattern] {
        if {![get_property $cell is_sequential] || [get_property $cell is_memory]} continue
        set cell
    }]
    if {![llength $found]} { error "no register matches $pattern" }
    return $found
}

proc ports_named {pattern ports} {
    set found {}
    foreach port $ports {
        if {[string match $pattern [get_full_name $port]]} { lappend found $port }
    }
    if {![llength $found]} { error "no port matches $pattern" }
    return $found
}

# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------

if {[catch {
    set rows {}
    foreach path_end [worst_paths 5] {
        lappend rows [path_row worst all $path_end]
    }
    if {[llength $rows] != 5} { error "[llength $rows] paths found of the five worst" }

    if {$mode eq "func"} {
        set inputs [all_inputs -no_clocks]
        set outputs [all_outputs]
        set core_registers [all_registers -clock clk]
        set host_registers [all_registers -clock s_axil_aclk]

        # The CRC loop runs from the state and carry registers of T1 to the
        # addresses of the T1 macros, and from their read data back to the
        # registers and addresses. Timing breaks the loop at the macros, so
        # each leg is reported. Scan inputs are left out.
        set crc_registers [concat [objects cells u_t1.g_crc.crc_state*] [objects cells u_t1.g_crc.carry*]]
        set crc_inputs    [concat [objects pins u_t1.g_crc.crc_state*/D] [objects pins u_t1.g_crc.carry*/D]]
        set t1_macros     [objects cells u_t1.g_lane*.u_ram.u_macro]
        set t1_addresses  [objects pins u_t1.g_lane*.u_ram.u_macro/addr_in*]

        # A step's configuration select is decoded from the program memory's
        # read data in one cycle. T1's request registers launch the register
        # file read that LA's o_reg captures, and LA launches into T1's
        # registers and the T1 and T2 memories, a loop over two cycles.
        set program_memory [objects cells u_seq.u_prog.u_macro]
        set t1_registers   [registers_of u_t1.*]
        set la_registers   [registers_of u_la.*]
        set table_memories [concat $t1_macros [objects cells u_t2.g_lane*.u_ram.u_macro]]

        set groups [list \
            stream_in  [list -from [ports_named s_axis_* $inputs]] \
            stream_out [list -to [ports_named m_axis_* $outputs]] \
            host_in    [list -from [ports_named s_axil_* $inputs]] \
            host_out   [list -to [concat [ports_named s_axil_* $outputs] [ports_named irq $outputs]]] \
            clk_host   [list -from $core_registers -to $host_registers] \
            host_clk   [list -from $host_registers -to $core_registers] \
            crc_state  [list -from $crc_registers -to $t1_addresses] \
            crc_macro  [list -from $t1_macros -to $t1_addresses] \
            crc_words  [list -from $t1_macros -to $crc_inputs] \
            crc_self   [list -from $crc_registers -to $crc_inputs] \
            decode     [list -from $program_memory] \
            t1_la      [list -from $t1_registers -to $la_registers] \
            la_t1      [list -from $la_registers -to $t1_registers] \
            la_tables  [list -from $la_registers -to $table_memories]]
        foreach {group options} $groups {
            set found [worst_paths 1 {*}$options]
            if {![llength $found]} { error "no $check path in group $group" }
            lappend rows [path_row interface $group [lindex $found 0]]
        }
    }
} message]} {
    puts "fault: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

set output [open $output_file w]
foreach row $rows {
    puts $output [join $row \t]
}
close $output

set row [lindex $rows 0]
puts [format "RESULT worst %s path %s %s | %s ps, %s -> %s | reported, not judged | INFO" \
    $check $mode $corner [lindex $row 5] [lindex $row 14] [lindex $row 15]]
exit 0
