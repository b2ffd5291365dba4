# ============================================================================
# check_floorplan.tcl   Floorplan, pin and scan rules on a placed DEF
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram7_128x64 fakeram_256x128} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_IN)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set failed 0

proc check {name ok detail} {
    global failed
    if {$ok} {
        puts [format "PASS  %-28s %s" $name $detail]
    } else {
        puts [format "FAIL  %-28s %s" $name $detail]
        incr failed
    }
}

proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

set settings {}
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config

proc setting {name} {
    global settings
    if {[dict exists $settings $name]} { return [dict get $settings $name] }
    return ""
}

check "routing layers" [expr {[setting MAX_ROUTING_LAYER] eq "M7"}] "MAX_ROUTING_LAYER = [setting MAX_ROUTING_LAYER]"
check "planned utilization" [expr {[setting CORE_UTILIZATION_TARGET] == 48}] "[setting CORE_UTILIZATION_TARGET] %"
check "scan chain count" [expr {[setting SCAN_CORE_CHAINS] == 7}] "[setting SCAN_CORE_CHAINS] core chains and one host chain"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die       [$block getDieArea]
set width     [um [$die xMax]]
set height    [um [$die yMax]]
set notch_x   [expr {$width / 2.0}]
set notch_y   [expr {$height / 2.0}]
set expected  [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]

set points {}
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    lappend points [um $x] [um $y]
}
set outline_ok [expr {[llength $points] == 12}]
foreach {x y} $points {
    set on_corner 0
    foreach {ex ey} $expected {
        if {abs($x - $ex) < 0.002 && abs($y - $ey) < 0.002} { set on_corner 1 }
    }
    set outline_ok [expr {$outline_ok && $on_corner}]
}
check "L outline" $outline_ok [format "%.3f x %.3f um, notch from %.3f, %.3f" $width $height $notch_x $notch_y]
check "aspect ratio" [expr {abs($width / $height - 1.6) < 0.02}] [format "W/H %.3f" [expr {$width / $height}]]

proc in_notch {x1 y1 x2 y2} {
    global notch_x notch_y
    expr {$x2 > $notch_x + 0.001 && $y2 > $notch_y + 0.001}
}

# ----------------------------------------------------------------------------
# Notch keep-out
# ----------------------------------------------------------------------------

set rows_in_notch 0
set core_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[in_notch [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} { incr rows_in_notch }
}
check "no rows in notch" [expr {$rows_in_notch == 0}] "$rows_in_notch rows"

set cells_in_notch {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[in_notch [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} {
        lappend cells_in_notch [$inst getName]
    }
}
check "no cells in notch" [expr {[llength $cells_in_notch] == 0}] "[llength $cells_in_notch] cells [lrange $cells_in_notch 0 4]"

set straps_in_notch 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[in_notch [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]} { incr straps_in_notch }
        }
    }
}
check "no straps in notch" [expr {$straps_in_notch == 0}] "$straps_in_notch shapes"

set blocked_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {abs([um [$box xMin]] - $notch_x) < 0.002 && abs([um [$box yMin]] - $notch_y) < 0.002} {
        lappend blocked_layers [[$box getTechLayer] getName]
    }
}
set routing_layers [lmap layer [[ord::get_db_tech] getLayers] {
    expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}
}]
set unblocked [lmap layer $routing_layers { expr {$layer in $blocked_layers ? [continue] : $layer} }]
check "notch blocked on all layers" [expr {[llength $unblocked] == 0}] "open: $unblocked"

set notch_blockage 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {abs([um [$box xMin]] - $notch_x) < 0.002 && abs([um [$box yMin]] - $notch_y) < 0.002} { set notch_blockage 1 }
}
check "notch placement blockage" $notch_blockage ""

# ----------------------------------------------------------------------------
# Utilization over the L
# ----------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$block getCoreArea]
set margin [um [$core xMin]]
set l_core [expr {([um [$core xMax]] - $margin) * ([um [$core yMax]] - $margin) - $notch_x * $notch_y}]
set utilization [expr {100.0 * $cell_area / $l_core}]
set planned [setting CORE_UTILIZATION_TARGET]

# The placed cells may grow from the planned start up to the placer's target
# density, beyond which the L is too small to place at that density.
set ceiling [expr {100.0 * [setting PLACE_DENSITY]}]
check "utilization over the L" [expr {$utilization <= $ceiling && $utilization >= $planned - 3.0}] \
    [format "%.1f %% of %.0f um2 (planned %s %%, at most %.0f %%)" $utilization $l_core $planned $ceiling]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_faults {}
foreach port [$block getBTerms] {
    if {[[$port getNet] getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    set stream [expr {[string match s_axis_* $name] || [string match m_axis_* $name]}]
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x1 [um [$box xMin]]
            set y1 [um [$box yMin]]
            set x2 [um [$box xMax]]
            if {$stream} {
                set ok [expr {$x1 < 0.001 && $layer eq "M6"}]
            } else {
                set ok [expr {$y1 < 0.001 && $layer eq "M5"}]
            }
            if {!$ok} { lappend pin_faults "$name ($layer at [format %.2f,%.2f $x1 $y1])" }
        }
    }
}
check "pin sides and layers" [expr {[llength $pin_faults] == 0}] "[llength $pin_faults] faults [lrange $pin_faults 0 3]"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core_x1 [um [$core xMin]]
set core_y1 [um [$core yMin]]
set core_x2 [um [$core xMax]]
set core_y2 [um [$core yMax]]
set core_mid [expr {($core_y1 + $core_y2) / 2.0}]

proc region_of {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128"} { return payload }
    if {$master eq "fakeram7_128x64"} { return program }
    if {[string match *u_t1.* $name]} { return table1 }
    if {[string match *u_t2.* $name] || [string match *u_t3.* $name]} { return table23 }
    return unknown
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

set macro_faults {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set x1 [um [$box xMin]]
    set y1 [um [$box yMin]]
    set x2 [um [$box xMax]]
    set y2 [um [$box yMax]]
    set orient [$inst getOrient]
    set region [region_of $inst]

    if {$orient ni {R0 R180 MX MY}} { lappend macro_faults "$name turned $orient" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend macro_faults "$name not fixed" }
    if {$x1 < $core_x1 - 0.001 || $y1 < $core_y1 - 0.001 || $x2 > $core_x2 + 0.001 || $y2 > $core_y2 + 0.001
        || [in_notch $x1 $y1 $x2 $y2]} { lappend macro_faults "$name outside the L core" }
    if {abs($x2 - $notch_x) < 1.0 || abs($y2 - $notch_y) < 1.0} { lappend macro_faults "$name on a notch edge" }

    # The M4 signal pins must sit on the M4 tracks (offset 0.012, pitch 0.048).
    set pin_box [[$inst findITerm addr_in\[0\]] getBBox]
    set track_offset [expr {(([$pin_box yMin] + [$pin_box yMax]) / 2 - 12) % 48}]
    if {$track_offset != 0} { lappend macro_faults "$name pins off the M4 tracks" }

    switch $region {
        payload {
            if {abs($x1 - $core_x1) > 0.001 || abs(($y1 + $y2) / 2.0 - $core_mid) > 1.0 || $orient ni {MY R180}} {
                lappend macro_faults "$name not at mid height of the west edge with pins east"
            }
        }
        program {
            # West of the quarter line, or wholly east of it with PROGRAM_EAST
            # (the four-lane derivative)
            if {[info exists ::env(PROGRAM_EAST)] && $::env(PROGRAM_EAST) == 1} {
                if {$x1 < $notch_x || $y2 > $notch_y || abs($y1 - $core_y1) > 0.05} {
                    lappend macro_faults "$name not on the south edge wholly east of the quarter line"
                }
            } elseif {$x2 > $notch_x || $y2 > $notch_y || abs($y1 - $core_y1) > 0.05} {
                lappend macro_faults "$name not on the south edge of the southwest quarter"
            }
        }
        table1 {
            if {abs($y2 - $core_y2) > 0.05 || $x2 > $notch_x || $y1 < $notch_y} {
                lappend macro_faults "$name not on the north edge of the short leg"
            }
        }
        table23 {
            # T3's row stands east of the quarter line with T3_EAST
            set east [expr {[info exists ::env(T3_EAST)] && $::env(T3_EAST) == 1 && [string match *u_t3.* $name]}]
            if {$east && (abs($y1 - $core_y1) > 0.05 || $x1 < $notch_x || $y2 > $notch_y)} {
                lappend macro_faults "$name not on the south edge of the long leg"
            } elseif {!$east && (abs($y1 - $core_y1) > 0.05 || $x2 > $notch_x || $y2 > $notch_y)} {
                lappend macro_faults "$name not on the south edge of the southwest quarter"
            }
        }
        default { lappend macro_faults "$name of no known unit" }
    }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend macro_faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}

set expected_macros [expr {3 * $::env(LANES) + 2}]
check "macro count" [expr {[llength $macros] == $expected_macros}] "[llength $macros] of $expected_macros"
check "macro placement" [expr {[llength $macro_faults] == 0}] "[llength $macro_faults] faults [lrange $macro_faults 0 3]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Scan inputs and the clock pin that a net reaches through buffers and inverters
proc reached {net kind} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {$current eq "NULL" || [dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach term [$current getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} { lappend queue [$out getNet] }
                }
            } elseif {$kind eq "scan" && [[$term getMTerm] getName] eq "SI"} {
                lappend found $inst
            }
        }
        if {$kind eq "port"} {
            foreach port [$current getBTerms] { lappend found [$port getName] }
        }
    }
    return $found
}

# The clock port behind a clock pin, through buffers, inverters and gates
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] { return [$port getName] }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq ""} { return "" }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

set scan_cells 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_cells }
}

set chain_count [expr {[setting SCAN_CORE_CHAINS] + 1}]
set lengths {}
set chain_faults {}
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm scan_in\[$chain\]]
    if {$port eq "NULL"} {
        lappend chain_faults "scan_in\[$chain\] missing"
        lappend lengths 0
        continue
    }
    set net [$port getNet]
    set cells {}
    while {1} {
        set next [reached $net scan]
        if {[llength $next] != 1} break
        set inst [lindex $next 0]
        lappend cells $inst
        if {[llength $cells] > $scan_cells} break
        set net [[$inst findITerm QN] getNet]
    }
    lappend lengths [llength $cells]
    incr chained [llength $cells]
    if {[llength $cells] == 0} {
        lappend chain_faults "chain $chain empty"
        continue
    }
    if {"scan_out\[$chain\]" ni [reached $net port]} {
        lappend chain_faults "chain $chain does not end at scan_out\[$chain\]"
    }
    set clocks [lsort -unique [lmap inst $cells { clock_source $inst }]]
    set wanted [expr {$chain == $chain_count - 1 ? "s_axil_aclk" : "clk"}]
    if {$clocks ne $wanted} {
        lappend chain_faults "chain $chain clocked by $clocks"
    }
    if {[string match *u_reset_sync*stage1* [[lindex $cells end] getName]]} {
        lappend chain_faults "chain $chain ends on a synchronizer first stage"
    }
}

set core_lengths [lrange $lengths 0 end-1]
set longest  [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]

check "scan chains traced" [expr {[llength $chain_faults] == 0}] "lengths $lengths; [lrange $chain_faults 0 3]"
check "every scan cell chained" [expr {$chained == $scan_cells}] "$chained of $scan_cells"
check "core chain balance" [expr {$spread <= 2.0}] [format "%.2f %% between %d and %d" $spread $shortest $longest]

# ----------------------------------------------------------------------------
# Power layers
# ----------------------------------------------------------------------------

set upper_signal 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[[$shape getTechLayer] getName] in {M8 M9}} { incr upper_signal }
        }
    }
}
check "M8 and M9 for power only" [expr {$upper_signal == 0}] "$upper_signal signal shapes"

if {$failed} {
    puts "Floorplan check: $failed failed"
    exit 1
}
puts "Floorplan check: all passed"
