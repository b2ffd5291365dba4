# ============================================================================
# vt_recover.tcl   Cells to a slower threshold class where setup allows
# ============================================================================

# The kit's three threshold classes share their cell outlines and pins, so a
# swap needs no new placement or wires. Cells are swapped in rounds from the
# largest slack down; after each round the paths that fell below the margin
# get their swapped cells back, until none is left below it, and so do the
# pins that a slower cell took over their transition or capacitance limit.
# Hold only gains from a slower cell, and is timed again by the stage
# afterwards.

proc vt_slower_cell {master from to} {
    if {![regexp "^(.*_ASAP7_75t_)${from}\$" $master -> stem]} {
        return ""
    }
    return [get_lib_cells -quiet */${stem}${to}]
}

proc vt_cell_slack {inst} {
    set worst 1e30
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Pins over their transition or capacitance limit, from the check report
proc vt_limit_pins {} {
    with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
    set pins {}
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
            set pin [get_pins -quiet $name]
            if {$pin ne ""} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

proc vt_recover {margin thresholds from to} {
    # Ends already below the margin keep their cells, because a cell is
    # only swapped on paths with slack above the round's threshold.
    puts [format "Threshold recovery %s to %s from setup slack %.1f ps, margin %.1f ps" $from $to \
              [worst_slack -max] $margin]

    set swapped [dict create]
    foreach threshold $thresholds {
        set round {}
        foreach inst [get_cells -filter "ref_name =~ *_ASAP7_75t_${from}"] {
            set master [get_property $inst ref_name]
            if {[regexp {^(FILLER|TAPCELL|DECAP|ICG)} $master]} continue
            set slower [vt_slower_cell $master $from $to]
            if {$slower eq ""} continue
            if {[vt_cell_slack $inst] < $threshold} continue
            lappend round [list $inst $master]
        }
        foreach entry $round {
            lassign $entry inst master
            replace_cell $inst [vt_slower_cell $master $from $to]
            dict set swapped [get_full_name $inst] $master
        }

        # Paths below the margin take their swapped cells back.
        set restored 0
        for {set pass 0} {$pass < 50} {incr pass} {
            set late [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                          -slack_max $margin]
            if {![llength $late]} break
            set changed 0
            foreach path_end $late {
                foreach point [get_property $path_end points] {
                    set pin [get_property $point pin]
                    if {[catch {get_cells -of_objects $pin} inst] || $inst eq ""} continue
                    set name [get_full_name $inst]
                    if {![dict exists $swapped $name]} continue
                    replace_cell $inst [get_lib_cells */[dict get $swapped $name]]
                    dict unset swapped $name
                    incr restored
                    incr changed
                }
            }
            if {!$changed} break
        }

        # So do the cells that drive or load a pin over its transition or
        # capacitance limit, since a slower cell drives more weakly.
        for {set pass 0} {$pass < 20} {incr pass} {
            set changed 0
            foreach pin [vt_limit_pins] {
                set cells [get_cells -quiet -of_objects $pin]
                set net [get_nets -quiet -of_objects $pin]
                if {$net ne ""} {
                    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                        lappend cells [get_cells -of_objects $driver]
                    }
                }
                foreach inst $cells {
                    set name [get_full_name $inst]
                    if {![dict exists $swapped $name]} continue
                    replace_cell $inst [get_lib_cells */[dict get $swapped $name]]
                    dict unset swapped $name
                    incr restored
                    incr changed
                }
            }
            if {!$changed} break
        }
        puts [format "Threshold recovery %s to %s above %5.1f ps: %6d swapped, %6d restored, %6d kept, setup slack %.1f ps" \
                  $from $to $threshold [llength $round] $restored [dict size $swapped] [worst_slack -max]]
    }
    puts "Threshold recovery: [dict size $swapped] cells from $from to $to"
}
