# ============================================================================
# handoff_views.tcl   Read-back of the hand-off views by the open tools
# ============================================================================

set platform $::env(PLATFORM_DIR)
set handoff  $::env(HANDOFF_DIR)
set work     $::env(READBACK_DIR)
set view     $::env(READBACK_VIEW)
set corner   $::env(READBACK_CORNER)
set faults   0

file mkdir $work

# Runs one read and prints every warning and error that it gives
proc read_view {label script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    set found [lsearch -all -inline -regexp [split $text \n] {(?i)^\s*(\[)?(warning|error)}]
    if {$failed} {
        lappend found "error: $message"
    }
    foreach line $found {
        puts "fault: $label: $line"
    }
    incr ::faults [llength $found]
    return [llength $found]
}

proc result {name figure limit ok} {
    puts "RESULT $name | $figure | $limit | [expr {$ok ? "PASS" : "FAIL"}]"
    if {!$ok} {
        incr ::faults
    }
}

# Pin names and directions of a view against the netlist's ports
proc compare_pins {label pins} {
    set differ 0
    foreach name [lsort -unique [concat [dict keys $::ports] [dict keys $pins]]] {
        set port_direction [expr {[dict exists $::ports $name] ? [dict get $::ports $name] : "none"}]
        set pin_direction  [expr {[dict exists $pins $name] ? [dict get $pins $name] : "none"}]
        if {$port_direction ne $pin_direction} {
            puts "fault: $label: pin $name is $pin_direction, the netlist's port $port_direction"
            incr differ
        }
    }
    return $differ
}

# ----------------------------------------------------------------------------
# Netlist at one corner
# ----------------------------------------------------------------------------

set library_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        # SIMPLE has two FF views, of which the older matches the other corners.
        set found [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
        read_liberty [lindex $found 0]
    }
}
foreach macro {fakeram7_256x32 fakeram7_128x64 fakeram_256x128} {
    read_liberty $library_dir/$macro.lib
}

# The layout reader needs the cells' LEF to link the netlist.
if {$view eq "abstract"} {
    # The kit's technology LEF has no overlap layer, which the abstract's
    # outline polygon needs, so a copy with one is read.
    set channel [open $platform/lef/asap7_tech_1x_201209.lef]
    set tech [read $channel]
    close $channel
    if {![regexp -line {^\s*TYPE\s+OVERLAP\s*;} $tech]} {
        set at [string first "\nLAYER " $tech]
        set tech [string replace $tech $at $at "\nLAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n\n"]
    }
    set channel [open $work/tech_overlap.lef w]
    puts -nonewline $channel $tech
    close $channel
    read_view "technology LEF with an overlap layer" { read_lef $work/tech_overlap.lef }
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram7_256x32 fakeram7_128x64 fakeram_256x128} {
        read_lef $platform/lef/$macro.lef
    }
}

set netlist_faults [read_view bpe.v {
    read_verilog $handoff/bpe.v
    link_design bpe
}]

set ports [dict create]
foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
}
set buses [lsort -unique [lmap name [dict keys $ports] { regsub {\[\d+\]$} $name {} }]]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$view eq "abstract"} {
    set lef_faults [read_view bpe.lef { read_lef $handoff/bpe.lef }]
    set master [[ord::get_db] findMaster bpe]
    if {$master eq "NULL"} {
        result "view bpe.lef" "no macro bpe" "read without warning, pins equal to the netlist's ports" 0
        exit 1
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    set pins [dict create]
    set supplies {}
    foreach mterm [$master getMTerms] {
        set type [$mterm getSigType]
        if {$type in {POWER GROUND}} {
            lappend supplies [$mterm getName]
            continue
        }
        dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
    set overlap 0
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getType] eq "OVERLAP"} {
            incr overlap
        }
    }
    set differ [compare_pins bpe.lef $pins]
    set ok [expr {$lef_faults == 0 && $netlist_faults == 0 && $overlap > 0 && $differ == 0}]
    result "view bpe.lef" [format "%s %.3f x %.3f um, %d pins of %d ports, %d differ, supplies %s, %d overlap boxes, %d messages" \
        [$master getType] [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
        [dict size $pins] [dict size $ports] $differ [join $supplies /] $overlap [expr {$lef_faults + $netlist_faults}]] \
        "read without warning, pins equal to the netlist's ports" $ok
    exit [expr {$faults ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Parasitics and timing model of the corner
# ----------------------------------------------------------------------------

if {$view eq "timing"} {
    set spef_faults [read_view bpe_$corner.spef { read_spef $handoff/bpe_$corner.spef }]

    # Outputs that drive nothing have no wires, so no parasitics.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set open_drivers 0
    set bare 0
    set listed 0
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        puts "fault: bpe_$corner.spef: no annotation report"
        set unannotated -1
        set partial -1
    }
    foreach line [split $text \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        incr listed
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} {
            puts "fault: bpe_$corner.spef: unknown driver $name"
            incr bare
            continue
        }
        # A pin without a net comes back as NULL.
        set net [get_nets -quiet -of_objects $pin]
        set members [expr {$net in {"" NULL} ? 0 : [llength [get_pins -quiet -of_objects $net]] \
                                                   + [llength [get_ports -quiet -of_objects $net]]}]
        if {$members > 1} {
            puts "fault: bpe_$corner.spef: no parasitics on [get_full_name $net], driven by $name"
            incr bare
        } else {
            incr open_drivers
        }
    }
    if {$partial != 0 || $listed != $unannotated} {
        puts "fault: bpe_$corner.spef: $partial partly annotated drivers, $listed of $unannotated unannotated listed"
        incr bare
    }
    result "view bpe_$corner.spef" \
        "[llength [get_nets *]] nets, $bare loaded nets without parasitics, $open_drivers open outputs, $spef_faults messages" \
        "read with bpe.v without warning, every loaded net annotated" \
        [expr {$spef_faults == 0 && $netlist_faults == 0 && $bare == 0}]

    set lib_faults [read_view bpe_$corner.lib { read_liberty $handoff/bpe_$corner.lib }]
    set cell [get_lib_cells -quiet bpe_$corner/bpe]
    if {$cell eq ""} {
        result "view bpe_$corner.lib" "no cell bpe in library bpe_$corner" "read without warning, pins equal to the netlist's ports" 0
        exit 1
    }
    set pins [dict create]
    foreach pin [get_lib_pins bpe_$corner/bpe/*] {
        set name [get_name $pin]
        if {$name in $buses && ![dict exists $ports $name]} continue
        dict set pins $name [get_property $pin direction]
    }
    set differ [compare_pins bpe_$corner.lib $pins]
    result "view bpe_$corner.lib" "cell bpe, [dict size $pins] pins of [dict size $ports] ports, $differ differ, $lib_faults messages" \
        "read without warning, pins equal to the netlist's ports" [expr {$lib_faults == 0 && $differ == 0}]
    exit [expr {$faults ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

# A view belongs to the grade whose data transition limit it holds, and in
# mission mode whose clk period.
if {$view eq "constraints"} {
    set mode       $::env(READBACK_MODE)
    set name       $::env(READBACK_SDC)
    set period     $::env(READBACK_PERIOD_PS)
    set transition $::env(READBACK_TRANSITION_PS)

    set sdc_faults [read_view $name { read_sdc $handoff/$name }]
    set clocks [lmap clock [all_clocks] { format "%s %g" [get_name $clock] [get_property $clock period] }]

    set channel [open $handoff/$name]
    set text [read $channel]
    close $channel
    set limits [lmap {line path value} [regexp -all -inline -line {^set_max_transition (-data_path )?([0-9.]+) } $text] {
        set value
    }]
    set grade_ok [expr {[llength $limits] > 0}]
    foreach value $limits {
        if {$value != $transition} {
            puts "fault: $name: data transition limit $value, not the grade's $transition"
            set grade_ok 0
        }
    }
    set clk [get_clocks -quiet clk]
    if {$mode eq "func" && ($clk eq "" || abs([get_property $clk period] - $period) > 0.01)} {
        puts "fault: $name: clk period is not the grade's $period ps"
        set grade_ok 0
    }

    set shown [lsort -unique [lmap value $limits { format %g $value }]]
    result "view $name" "clocks [join $clocks {, }], data transition $shown, $sdc_faults messages" \
        "read with bpe.v without warning, limits of the $period ps grade" \
        [expr {$sdc_faults == 0 && $netlist_faults == 0 && [llength $clocks] > 0 && $grade_ok}]
    exit [expr {$faults ? 1 : 0}]
}

puts "fault: unknown view $view"
exit 1
