# ============================================================================
# pins.tcl   Port sides and layers
# ============================================================================

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set die      [$block getDieArea]
set margin   $::env(CORE_MARGIN_UM)
set notch_x  [expr {double([$die xMax]) / 2 / $dbu}]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

# The host port and irq go east of the program memory, by the host
# registers. Clocks, resets and scan stay at the west end of the south edge.
set stream_ports {}
set host_ports   {}
set south_ports  {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[string match s_axis_* $name] || [string match m_axis_* $name]} {
        lappend stream_ports $name
    } elseif {[$port getSigType] in {POWER GROUND}} {
        continue
    } elseif {([string match s_axil_* $name] && $name ni {s_axil_aclk s_axil_aresetn}) || $name eq "irq"} {
        lappend host_ports $name
    } else {
        lappend south_ports $name
    }
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

set row_start [expr {double([$die xMax]) / $dbu}]
set host_start $margin
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq "fakeram7_256x32" && [$box yMin] < [$die yMax] / 2} {
        set row_start [expr {min($row_start, double([$box xMin]) / $dbu - 2.0)}]
    }
    if {$master eq "fakeram7_128x64"} {
        set host_start [expr {double([$box xMax]) / $dbu + 2.0}]
    }
}
set host_end [expr {double([$die xMax]) / $dbu - $margin}]

set_io_pin_constraint -pin_names $stream_ports -region left:*
set_io_pin_constraint -pin_names $south_ports  -region bottom:[format %.3f $margin]-[format %.3f $row_start]
set_io_pin_constraint -pin_names $host_ports   -region bottom:[format %.3f $host_start]-[format %.3f $host_end]

puts "Pins: [llength $stream_ports] west, [llength $south_ports] south up to x = [format %.1f $row_start] um,\
    [llength $host_ports] south from x = [format %.1f $host_start] um"
