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

set stream_ports {}
set south_ports  {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[string match s_axis_* $name] || [string match m_axis_* $name]} {
        lappend stream_ports $name
    } elseif {[$port getSigType] ni {POWER GROUND}} {
        lappend south_ports $name
    }
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# The south ports stay west of the program memory, which stands on the south
# edge at the corner of the two legs.
set south_end [expr {$notch_x - $margin}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
        set south_end [expr {min($south_end, double([[$inst getBBox] xMin]) / $dbu - 2.0)}]
    }
}

set_io_pin_constraint -pin_names $stream_ports -region left:*
set_io_pin_constraint -pin_names $south_ports  -region bottom:[format %.3f $margin]-[format %.3f $south_end]

puts "Pins: [llength $stream_ports] west, [llength $south_ports] south up to x = [format %.1f $south_end] um"
