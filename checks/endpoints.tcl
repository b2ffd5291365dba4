# ============================================================================
# endpoints.tcl   Slack at named endpoints, setup and hold
# ============================================================================

# The constraints measure port budgets from the built tree.
set clock_tree_built 1
source [file dirname [info script]]/load_design.tcl

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

# Each pattern gives the worst slack of the pins that it matches. A pattern
# that matches no pin fails the run.
set output [open $::env(ENDPOINTS_OUT) w]
puts $output [format "%-44s %6s %8s %10s %10s" endpoint pins corner "setup ps" "hold ps"]
set missing 0
foreach pattern $::env(ENDPOINTS) {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
        puts "fault: no pin matches $pattern"
        incr missing
        continue
    }
    set slacks {}
    foreach delay {max min} {
        set worst ""
        foreach pin $pins {
            set paths [find_timing_paths -to $pin -path_delay $delay]
            if {$paths eq ""} continue
            set slack [get_property $paths slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        lappend slacks [expr {$worst eq "" ? "untimed" : [format %.1f $worst]}]
    }
    puts $output [format "%-44s %6d %8s %10s %10s" $pattern [llength $pins] $::env(CHECK_CORNER) {*}$slacks]
}
close $output
if {$missing} {
    exit 1
}
