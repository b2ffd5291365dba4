# ============================================================================
# clock_gating.tcl   Share of flip-flops behind a clock gate
# ============================================================================

source [file dirname [info script]]/read_layout.tcl
read_def $::env(DEF_IN)

set block  [ord::get_db_block]
set limit  95.0

# ----------------------------------------------------------------------------
# Trace each clock pin to its root
# ----------------------------------------------------------------------------

# Walks back from a net through repeaters and clock gates. Returns the port
# reached (or "" for none) and whether a gate was passed.
proc clock_root {net} {
    set gated 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return [list "" $gated] }
        foreach port [$net getBTerms] {
            return [list [$port getName] $gated]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} { return [list "" $gated] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gated 1
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [list "" $gated]
        }
    }
    return [list "" $gated]
}

set flops 0
set gated 0
set faults {}
set ungated_by_unit {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF)} $master]} continue
    incr flops
    lassign [clock_root [[$inst findITerm CLK] getNet]] root behind_gate
    if {$root ni {clk s_axil_aclk}} {
        lappend faults "[$inst getName] clocked from '$root'"
        continue
    }
    if {$behind_gate} {
        incr gated
    } else {
        dict incr ungated_by_unit [lindex [split [$inst getName] .] 0]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "Flip-flops on the ungated root clock, by unit"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $ungated_by_unit] {
    puts [format "  %-24s %6d" $unit $count]
}
foreach fault [lrange $faults 0 9] {
    puts "fault: $fault"
}

set share [expr {$flops > 0 ? 100.0 * $gated / $flops : 0.0}]
set ok [expr {$flops > 0 && [llength $faults] == 0 && $share >= $limit}]
puts [format "RESULT gated flip-flops | %.1f %% (%d of %d) | at least %.0f %% | %s" \
    $share $gated $flops $limit [expr {$ok ? "PASS" : "FAIL"}]]
exit [expr {$ok ? 0 : 1}]
