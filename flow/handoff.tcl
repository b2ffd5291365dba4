# ============================================================================
# handoff.tcl   Abstract, timing views and constraints of the block
# ============================================================================

set platform $::env(PLATFORM_DIR)
set handoff  $::env(HANDOFF_DIR)
set view     $::env(HANDOFF_VIEW)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The layout tool blocks every occupied layer over the whole bounding box,
# notch included. Its pins and layer list are kept, and the obstructions are
# written again over the L with a cut-out at every pin, so that the parent
# can place and route the neighbouring block in the notch.
if {$view eq "abstract"} {
    read_db $::env(ODB_IN)
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    set whole $handoff/logs/bpe_whole.lef
    write_abstract_lef -bloat_occupied_layers $whole
    set channel [open $whole]
    set text [read $channel]
    close $channel
    set obs_start [string first "\n  OBS\n" $text]
    set obs_end   [string first "\n  END\nEND bpe" $text]
    if {$obs_start < 0 || $obs_end < $obs_start} {
        error "no obstruction section in $whole"
    }
    set head [string range $text 0 $obs_start]
    set tail [string range $text $obs_end+7 end]
    set layers [lmap {line name} [regexp -all -inline -line {^    LAYER (\S+) ;$} \
                    [string range $text $obs_start $obs_end]] { set name }]

    proc um {value} {
        set text [format %.4f [expr {double($value) / $::dbu}]]
        string trimright [string trimright $text 0] .
    }

    # L from the die polygon, cut into horizontal slabs
    set outline [lmap point [[$block getDieAreaPolygon] getPoints] { lmap value $point { expr {$value} } }]
    set ys [lsort -integer -unique [lmap point $outline { lindex $point 1 }]]
    set l_set ""
    foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
        set middle [expr {($y1 + $y2) / 2.0}]
        set crossings {}
        foreach start $outline end [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
            lassign $start xa ya
            lassign $end xb yb
            if {$xa == $xb && $middle > min($ya, $yb) && $middle < max($ya, $yb)} {
                lappend crossings $xa
            }
        }
        foreach {x1 x2} [lsort -integer $crossings] {
            set slab [odb::newSetFromRect $x1 $y1 $x2 $y2]
            set l_set [expr {$l_set eq "" ? $slab : [odb::orSet $l_set $slab]}]
        }
    }

    # Pin shapes by layer, grown by the layer's spacing
    set cutouts [dict create]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL"} continue
                set space [$layer getSpacing]
                dict lappend cutouts [$layer getName] [odb::newSetFromRect \
                    [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
                    [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
            }
        }
    }

    set obs "  OBS\n"
    foreach name $layers {
        set layer_set $l_set
        if {[dict exists $cutouts $name]} {
            set layer_set [odb::subtractSet $layer_set [odb::orSets [dict get $cutouts $name]]]
        }
        append obs "    LAYER $name ;\n"
        foreach rect [odb::getRectangles $layer_set] {
            append obs "      RECT [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]] ;\n"
        }
    }
    append obs "    LAYER OVERLAP ;\n"
    append obs "      POLYGON [join [lmap point $outline { lmap value $point { um $value } }]] ;\n"
    append obs "  END\n"

    set channel [open $handoff/bpe.lef w]
    puts -nonewline $channel "$head$obs$tail"
    close $channel
    exit
}

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------

set corner      $::env(HANDOFF_CORNER)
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

read_db $::env(ODB_IN)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set spef $handoff/bpe_$corner.spef
if {$view eq "timing"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, which the
# constraints measure only once the tree is marked as built.
set clock_tree_built 1

# The sign-off modes hold scan_en by case analysis.
unset -nocomplain ::env(SCAN_EN_FREE)

if {$view eq "constraints"} {
    set mode $::env(HANDOFF_MODE)
    read_sdc constraints/bpe_$mode.sdc
    set_propagated_clock [all_clocks]
    set sdc_out $::env(HANDOFF_SDC)
    write_sdc -digits 6 $sdc_out

    # The written file gives no units, and its times are the libraries' ps.
    set channel [open $sdc_out]
    set text [read $channel]
    close $channel
    regsub {current_design bpe\n} $text "&set_units -time ps -capacitance fF\n" text
    set channel [open $sdc_out w]
    puts -nonewline $channel $text
    close $channel
    exit
}

# Mission mode without the port drivers
set sdc_port_drivers 0
read_sdc constraints/bpe_func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The model leaves the derates out of its clock-to-output arcs, and
# flow/handoff_derate.py puts them in to give bpe_CORNER.lib.
write_timing_model -library_name bpe_$corner -cell_name bpe $handoff/logs/bpe_$corner.model.lib
