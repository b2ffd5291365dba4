# ============================================================================
# vt_mix.tcl   Share of SLVT standard cells
# ============================================================================

source [file dirname [info script]]/read_layout.tcl
read_def $::env(DEF_IN)

set limit 35.0

# Taps, fill and decap are left out, since they hold no logic.
set cells 0
set by_vt [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
        puts "fault: [$inst getName] of unknown threshold ($name)"
        exit 1
    }
    dict incr by_vt $vt
    incr cells
}

foreach {vt count} $by_vt {
    puts [format "  %-4s %6d cells  %5.1f %%" $vt $count [expr {$cells ? 100.0 * $count / $cells : 0}]]
}
set share [expr {$cells ? 100.0 * [dict get $by_vt SL] / $cells : 100.0}]
set ok [expr {$cells > 0 && $share <= $limit}]
puts [format "RESULT SLVT share | %.1f %% (%d of %d cells) | at most %.0f %% | %s" \
    $share [dict get $by_vt SL] $cells $limit [expr {$ok ? "PASS" : "FAIL"}]]
exit [expr {$ok ? 0 : 1}]
