# ============================================================================
# macro_views.tcl   Memory timing view without power groups
# ============================================================================

# Usage: tclsh macro_views.tcl IN.lib OUT.lib

lassign $argv source target

set input [open $source]
set lines [split [read $input] "\n"]
close $input

# Each internal_power group is dropped whole, by its braces, and the leakage
# is set to zero. Timing groups stay as they are.
set kept {}
set depth 0
set dropped 0
foreach line $lines {
    if {$depth == 0 && [regexp {^\s*internal_power\s*\(\s*\)\s*\{} $line]} {
        set depth 1
        incr dropped
        continue
    }
    if {$depth > 0} {
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        continue
    }
    if {[regexp {^(\s*cell_leakage_power\s*:\s*)[0-9.eE+-]+(\s*;.*)$} $line -> head tail]} {
        set line "${head}0.0$tail"
    }
    lappend kept $line
}

if {$dropped == 0} {
    error "$source: no internal_power group found"
}

set output [open $target w]
puts -nonewline $output [join $kept "\n"]
close $output
puts "$target: $dropped power groups removed, leakage set to zero"
