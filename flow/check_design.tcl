# ============================================================================
# check_design.tcl   Constraint, supply and macro checks for CI
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_IN)

set block  [ord::get_db_block]
set failed 0

proc check {name ok detail} {
    global failed
    puts [format "%s  %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failed }
}

# ----------------------------------------------------------------------------
# Constraints of the sign-off mode
# ----------------------------------------------------------------------------

# The sign-off modes hold scan_en by case analysis, which the flow leaves out.
unset -nocomplain ::env(SCAN_EN_FREE)
set mode $::env(CHECK_MODE)
read_sdc $::env(PROJECT_DIR)/constraints/bpe_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks }
set setup_lines [lmap line [split $setup_report "\n"] { expr {[string trim $line] eq "" ? [continue] : $line} }]
check "check_setup ($mode)" [expr {[llength $setup_lines] == 0}] "[llength $setup_lines] lines"
foreach line [lrange $setup_lines 0 20] { puts "      $line" }

with_output_to_variable unconstrained_report { report_checks -unconstrained -path_delay max -group_path_count 5 -format end }
puts $unconstrained_report

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set unconnected {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$term getMTerm] getName]"
        }
    }
}
check "supply pins connected" [expr {[llength $unconnected] == 0}] "[llength $unconnected] open [lrange $unconnected 0 3]"

foreach net {VDD VSS} {
    set grid_ok [expr {![catch {check_power_grid -net $net} message]}]
    check "power grid $net" $grid_ok [expr {$grid_ok ? "" : $message}]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set unfixed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend unfixed [$inst getName]
    }
}
check "macros fixed" [expr {[llength $unfixed] == 0}] "[lrange $unfixed 0 3]"

set legal [expr {![catch {check_placement -verbose} message]}]
check "legal placement" $legal [expr {$legal ? "" : $message}]

if {$failed} {
    puts "Design check ($mode): $failed failed"
    exit 1
}
puts "Design check ($mode): all passed"
