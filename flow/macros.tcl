# ============================================================================
# macros.tcl   Memory macro placement by unit and edge
# ============================================================================

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set core     [$block getCoreArea]
set die      [$block getDieArea]

set core_x1  [expr {double([$core xMin]) / $dbu}]
set core_y1  [expr {double([$core yMin]) / $dbu}]
set core_x2  [expr {double([$core xMax]) / $dbu}]
set core_y2  [expr {double([$core yMax]) / $dbu}]
set notch_x  [expr {double([$die xMax]) / 2 / $dbu}]
set margin   $::env(CORE_MARGIN_UM)

# Width of the routing channel between the pin edges of a mirrored pair
set pin_channel 5.0

# ----------------------------------------------------------------------------
# Macros by master and unit
# ----------------------------------------------------------------------------

proc macros_of {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# The M4 signal pins must land on M4 tracks. The macro is moved by less than
# a track pitch, away from the core edge that it stands on.
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] track_origin track_count track_pitch

proc on_track {inst y orientation direction} {
    global dbu track_origin track_pitch
    set master [$inst getMaster]
    set pin [[$master findMTerm {addr_in[0]}] getBBox]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {$orientation in {MX R180}} {
        set pin_y [expr {[$master getHeight] - $pin_y}]
    }
    set origin [expr {round($y * $dbu)}]
    set offset [expr {($origin + $pin_y - $track_origin) % $track_pitch}]
    if {$offset != 0} {
        set origin [expr {$direction > 0 ? $origin + $track_pitch - $offset : $origin - $offset}]
    }
    expr {double($origin) / $dbu}
}

proc place {inst x y orientation {direction 1}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set y [on_track $inst $y $orientation $direction]
    set x [expr {double(round($x * $dbu)) / $dbu}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    puts [format "  %-40s %-5s %8.3f %8.3f" [$inst getName] $orientation \
              [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

set payload  [macros_of fakeram_256x128 *u_pbuf*]
set program  [macros_of fakeram7_128x64 *u_seq*]
set table1   [macros_of fakeram7_256x32 *u_t1.*]
set table2   [macros_of fakeram7_256x32 *u_t2.*]
set table3   [macros_of fakeram7_256x32 *u_t3.*]

foreach {group count} [list payload 1 program 1 table1 $::env(TABLE_LANES) table2 $::env(TABLE_LANES) table3 $::env(TABLE_LANES)] {
    if {[llength [set $group]] != $count} {
        error "expected $count $group macros, found [llength [set $group]]"
    }
}

puts "Macro placement"

# ----------------------------------------------------------------------------
# Payload buffer: west edge, mid height, pins facing east
# ----------------------------------------------------------------------------

lassign [macro_size $payload] payload_width payload_height
set payload_y [expr {($core_y1 + $core_y2) / 2.0 - $payload_height / 2.0}]
place $payload $core_x1 $payload_y MY -1

# ----------------------------------------------------------------------------
# Table rows
# ----------------------------------------------------------------------------

# A row is built of mirrored pairs: the first macro of a pair has its pins on
# its east edge, the second on its west edge, with a channel between them.
# Pairs stand back to back, so the row has no gaps without pins.
proc place_row {macros x y west_orient east_orient direction} {
    global pin_channel
    set step [lindex [macro_size [lindex $macros 0]] 0]
    foreach {first second} $macros {
        place $first $x $y $west_orient $direction
        if {$second eq ""} break
        set x [expr {$x + $step + $pin_channel}]
        place $second $x $y $east_orient $direction
        create_blockage -region [list [expr {$x - $pin_channel}] $y $x [expr {$y + [lindex [macro_size $first] 1]}]]
        set x [expr {$x + $step}]
    }
    return $x
}

proc row_width {macros} {
    global pin_channel
    set step [lindex [macro_size [lindex $macros 0]] 0]
    expr {[llength $macros] * $step + [llength $macros] / 2 * $pin_channel}
}

# T1 runs along the north edge of the short leg with its pins at the bottom,
# towards its logic. It is centred in the leg, clear of the payload buffer.
lassign [macro_size [lindex $table1 0]] table_width table_height
set t1_width [row_width $table1]
set t1_x [expr {max(($core_x1 + $notch_x - $margin) / 2.0 - $t1_width / 2.0, $core_x1 + $payload_width + 10.0)}]
set t1_y [expr {$core_y2 - $table_height}]
place_row $table1 $t1_x $t1_y R180 MX -1

# ----------------------------------------------------------------------------
# Lower row and program memory
# ----------------------------------------------------------------------------

# T2 and T3 share one row along the south edge of the short leg, under their
# crossbars and reductions, T2 to the west, with their pins at the top
# towards that logic. The row is centred on the logic's placement and kept
# clear of the payload buffer. The program memory stands one halo east of
# the row, beside the sequencer, and the host pins take the south edge east
# of it (pins.tcl).
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set t3_east [expr {[info exists ::env(T3_EAST)] && $::env(T3_EAST) == 1}]
set lower_row [expr {$t3_east ? $table2 : [concat $table2 $table3]}]
set lower_width [row_width $lower_row]
set lower_x [expr {max(76.0 - $lower_width / 2.0, $core_x1 + $payload_width + $halo)}]
set lower_end [place_row $lower_row $lower_x $core_y1 MY R0 1]

# With T3_EAST set, T3's row stands on the south edge of the long leg, one
# halo east of the quarter line, beside the register file that feeds it,
# and the program memory follows it.
if {$t3_east} {
    set lower_end [place_row $table3 [expr {$notch_x + $halo}] $core_y1 MY R0 1]
}

# With PROGRAM_EAST set (the four-lane derivative), the program memory
# stands wholly east of the quarter line instead, one halo past it, which
# moves its area out of the south-west quarter (specification, section 8).
lassign [macro_size $program] program_width program_height
set program_x [expr {$lower_end + $halo}]
if {[info exists ::env(PROGRAM_EAST)] && $::env(PROGRAM_EAST) == 1} {
    set program_x [expr {max($program_x, $notch_x + $halo)}]
}
place $program $program_x $core_y1 R0
