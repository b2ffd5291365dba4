# ============================================================================
# clock_slew.tcl   Clock net repair to a transition aim
# ============================================================================

# Upsizes the driver of every clock net whose worst load transition is over
# the aim and, where asked, splits off the loads that are still over once
# the driver is the largest buffer or a clock gate. Returns the number of
# changes.

set ::clock_buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set ::clock_split_cell   BUFx12f_ASAP7_75t_R

proc clock_tree_nets {} {
    set nets {}
    set queue [lmap clock {clk s_axil_aclk} { get_nets -of_objects [get_ports $clock] }]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend nets $net
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell      [get_cells -of_objects $pin]
            set reference [get_property $cell ref_name]
            set cell_pin  [get_property [get_property $pin liberty_port] name]
            if {[regexp {^(SDF|DFF|fakeram)} $reference] || ([string match ICG* $reference] && $cell_pin ne "CLK")} {
                continue
            }
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend queue [get_nets -of_objects $output]
            }
        }
    }
    return $nets
}

proc clock_loads_over {net aim} {
    lmap pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $pin slew_max] <= $aim} continue
        set pin
    }
}

proc larger_clock_buffer {master} {
    if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_.*)$} $master -> size flavour]} {
        return ""
    }
    set index [lsearch -exact $::clock_buffer_sizes $size]
    if {$index < 0 || $index + 1 >= [llength $::clock_buffer_sizes]} {
        return ""
    }
    return [lindex $::clock_buffer_sizes [expr {$index + 1}]]_$flavour
}

proc pin_location {pin} {
    set block [ord::get_db_block]
    set instance [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set box   [$instance getBBox]
    set units [$block getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

proc clock_nets_over_aim {aim} {
    lmap net [clock_tree_nets] {
        set over [clock_loads_over $net $aim]
        if {![llength $over]} continue
        list $net $over
    }
}

proc clock_net_driver {net label worst} {
    set db_net  [[ord::get_db_block] findNet [get_full_name $net]]
    set drivers [lmap pin [$db_net getITerms] { if {![$pin isOutputSignal]} continue; set pin }]
    if {[llength $drivers] != 1} {
        puts [format "Clock slew%s: %s %.1f ps, driven by %d cell pins, left as it is" $label \
            [get_full_name $net] $worst [llength $drivers]]
        return ""
    }
    return [[lindex $drivers 0] getInst]
}

# Sizing leaves the wires as they are, so the timer's slews stay exact
# between rounds, and a net is sized as far as the ladder goes before the
# loads still over the aim are split off.
proc repair_clock_slew {aim {label ""} {split 1}} {
    set changed 0
    for {set round 1} {$round <= 12} {incr round} {
        set sized 0
        foreach entry [clock_nets_over_aim $aim] {
            lassign $entry net over
            set worst    [tcl::mathfunc::max {*}[lmap pin $over { get_property $pin slew_max }]]
            set instance [clock_net_driver $net $label $worst]
            if {$instance eq ""} continue
            set master [[$instance getMaster] getName]
            set larger [larger_clock_buffer $master]
            if {$larger eq ""} continue

            # The delay buffers of the clock steps are kept from repair, and
            # take their larger size all the same.
            set kept [$instance isDoNotTouch]
            $instance setDoNotTouch 0
            replace_cell [get_cells [$instance getName]] $larger
            $instance setDoNotTouch $kept
            puts [format "Clock slew%s: %s %.1f ps at %d loads, %s sized from %s to %s" $label \
                [get_full_name $net] $worst [llength $over] [$instance getName] $master $larger]
            incr sized
        }
        if {!$sized} break
        incr changed $sized
    }

    # A split adds a stage to the loads that it takes, so a net is split
    # once, by a buffer halfway along the wire to those loads.
    foreach entry [clock_nets_over_aim $aim] {
        lassign $entry net over
        set worst    [tcl::mathfunc::max {*}[lmap pin $over { get_property $pin slew_max }]]
        set instance [clock_net_driver $net $label $worst]
        if {$instance eq ""} continue
        set name [get_full_name $net]
        if {!$split || [info exists ::clock_split_nets($name)]} {
            puts [format "Clock slew%s: %s %.1f ps at %d loads, %s at its largest driver, left as it is" $label \
                $name $worst [llength $over] [[$instance getMaster] getName]]
            continue
        }
        set xs {}
        set ys {}
        foreach pin $over {
            lassign [pin_location $pin] x y
            lappend xs $x
            lappend ys $y
        }
        set units [[ord::get_db_block] getDbUnitsPerMicron]
        set box   [$instance getBBox]
        set location [list \
            [expr {([tcl::mathop::+ {*}$xs] / [llength $xs] + ([$box xMin] + [$box xMax]) / 2.0 / $units) / 2.0}] \
            [expr {([tcl::mathop::+ {*}$ys] / [llength $ys] + ([$box yMin] + [$box yMax]) / 2.0 / $units) / 2.0}]]
        insert_buffer -load_pins $over -buffer_cell $::clock_split_cell -location $location \
            -buffer_name clock_split -net_name clock_split
        set ::clock_split_nets($name) 1
        puts [format "Clock slew%s: %s %.1f ps at %d loads, split by a buffer at (%.1f, %.1f)" $label \
            $name $worst [llength $over] {*}$location]
        incr changed
    }
    return $changed
}

proc report_clock_slew {} {
    set worst 0.0
    set worst_pin ""
    foreach net [clock_tree_nets] {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
    }
    puts [format "Clock slew: worst %.1f ps at %s" $worst $worst_pin]
    return $worst
}
