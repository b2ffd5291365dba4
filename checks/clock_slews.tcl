# ============================================================================
# clock_slews.tcl   Transition at every clock tree pin
# ============================================================================

source [file dirname [info script]]/load_design.tcl

# Without a routed SPEF the clock wires take the tree builder's own
# estimate, so that the two tables compare like with like.
if {![info exists ::env(CHECK_SPEF)] || $::env(CHECK_SPEF) eq ""} {
    set_wire_rc -clock -layers {M4 M3}
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Tree pins
# ----------------------------------------------------------------------------

set out [open $::env(SLEWS_OUT) w]
puts $out "pin net driver slew_ps"
set count 0
foreach clock {clk s_axil_aclk} {
    set queue [list [get_nets -of_objects [get_ports $clock]]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        set driver_cell [expr {$driver eq "" ? "port" : [get_property [get_cells -of_objects $driver] ref_name]}]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            puts $out [format "%s %s %s %.2f" [get_full_name $pin] [get_full_name $net] $driver_cell \
                [get_property $pin slew_max]]
            incr count
            set cell [get_cells -of_objects $pin]
            set reference [get_property $cell ref_name]
            set cell_pin [get_property [get_property $pin liberty_port] name]
            if {[regexp {^(SDF|DFF|fakeram)} $reference] || ([string match ICG* $reference] && $cell_pin ne "CLK")} continue
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend queue [get_nets -of_objects $output]
            }
        }
    }
}
close $out
puts "RESULT clock_slews $::env(CHECK_CORNER) | $count tree pins | written to $::env(SLEWS_OUT) | INFO"
