# ============================================================================
# handoff_arcs.tcl   Flat port timing of the routed block
# ============================================================================

set platform $::env(PLATFORM_DIR)
set handoff  $::env(HANDOFF_DIR)
set corner   $::env(ARCS_CORNER)

set library_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        # SIMPLE has two FF views, of which the older matches the other corners.
        set found [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
        read_liberty [lindex $found 0]
    }
}
foreach macro {fakeram7_256x32 fakeram7_128x64 fakeram_256x128} {
    read_liberty $library_dir/$macro.lib
}
read_verilog $handoff/bpe.v
link_design bpe
read_spef $handoff/bpe_$corner.spef

# Mission mode as the timing views are written, without the port drivers
set clock_tree_built 1
set sdc_port_drivers 0
unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc constraints/bpe_func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Arcs
# ----------------------------------------------------------------------------

set inputs {
    clk         {s_axis_tdata[0] s_axis_tdata[64] s_axis_tdata[127] s_axis_tvalid}
    s_axil_aclk {s_axil_awaddr[2] s_axil_awaddr[15] s_axil_wdata[0] s_axil_wdata[31]
                 s_axil_awvalid s_axil_wvalid s_axil_arvalid}
}
set outputs {
    clk         {m_axis_tdata[0] m_axis_tdata[64] m_axis_tdata[127] m_axis_tvalid}
    s_axil_aclk {s_axil_rdata[0] s_axil_rdata[31] s_axil_bvalid s_axil_rvalid s_axil_awready irq}
}

proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }

# Worst path end of the given clock, or nothing
proc worst_end {clock args} {
    set worst ""
    foreach path_end [find_timing_paths {*}$args -group_path_count 1] {
        if {[get_name [$path_end target_clk]] ne $clock} continue
        if {$worst eq "" || [$path_end slack] < [$worst slack]} {
            set worst $path_end
        }
    }
    return $worst
}

# Setup and hold at an input count from the port itself, so the port's
# input delay drops out, as in the timing model. Clock to output counts from
# the rising edge at the clock port, at the constraints' load.
proc measure {tag} {
    foreach {clock ports} $::inputs {
        foreach port $ports {
            foreach transition {rise fall} {
                foreach {arc delay} {setup max hold min} {
                    set path_end [worst_end $clock -${transition}_from [get_ports $port] -path_delay $delay]
                    if {$path_end eq ""} {
                        puts "$tag $port $clock $arc $transition none"
                        continue
                    }
                    set from_port [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
                    set capture   [$path_end target_clk_delay]
                    set value [expr {$arc eq "setup" ? $from_port - $capture + [$path_end margin] \
                                                     : $capture - $from_port + [$path_end margin]}]
                    puts "$tag $port $clock $arc $transition [ps $value]"
                }
            }
        }
    }

    foreach {clock ports} $::outputs {
        set launch [lindex [[lindex [get_clocks $clock] 0] waveform] 0]
        foreach port $ports {
            puts "LOAD $port [format %.3f [expr {[sta::port_ext_pin_cap [get_ports $port] max] * 1e15}]]"
            foreach transition {rise fall} {
                foreach {arc delay} {clock_to_output_max max clock_to_output_min min} {
                    set path_end [worst_end $clock -${transition}_to [get_ports $port] -path_delay $delay]
                    if {$path_end eq ""} {
                        puts "$tag $port $clock $arc $transition none"
                        continue
                    }
                    puts "$tag $port $clock $arc $transition [ps [expr {[$path_end data_arrival_time] - $launch}]]"
                }
            }
        }
    }
}

measure ARC

# Again without the on-chip variation derates, to show how much of any
# difference they make
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late  1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late  1.0 -net_delay
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.0 -cell_delay [get_lib_cells */fakeram*]
measure PLAIN
