# ============================================================================
# bypass_gates.tcl   Layout whose clock gates are bypassed
# ============================================================================

source checks/read_layout.tcl
read_def $::env(DEF_IN)

# Every register behind a gate moves to the gate's own clock net.
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set root [[$inst findITerm CLK] getNet]
    foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$term isInputSignal]} {
            $term disconnect
            $term connect $root
        }
    }
}
write_def $::env(DEF_OUT)
