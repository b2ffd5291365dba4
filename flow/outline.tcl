# ============================================================================
# outline.tcl   L-shaped die and core from the synthesized area
# ============================================================================

# Layout tool settings
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}

# ----------------------------------------------------------------------------
# Barred cells
# ----------------------------------------------------------------------------

# The floorplan step sizes cells before any later step sets the barred list,
# so the list is set here as well.
set_dont_use $::env(DONT_USE_CELLS)

set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set site_width   0.054
set row_height   0.270
set margin       $::env(CORE_MARGIN_UM)

# ----------------------------------------------------------------------------
# Synthesized area
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set aspect      $::env(CORE_ASPECT_TARGET)
set l_area      [expr {($cell_area + $macro_area) / $utilization}]

# ----------------------------------------------------------------------------
# Bounding box
# ----------------------------------------------------------------------------

# The northeast quarter of the die is the notch, and the core keeps the margin
# along every die edge, notch edges included. The core of the L is then
#   (W - 2m)(H - 2m) - W H / 4   with W = aspect * H,
# which is solved for H.
if {$::env(DIE_WIDTH_UM) ne "" && $::env(DIE_HEIGHT_UM) ne ""} {
    set width_estimate  $::env(DIE_WIDTH_UM)
    set height_estimate $::env(DIE_HEIGHT_UM)
    set outline_source  "frozen"
} else {
    set a [expr {$aspect - $aspect / 4.0}]
    set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
    set c [expr {4.0 * $margin * $margin - $l_area}]
    set height_estimate [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
    set width_estimate  [expr {$aspect * $height_estimate}]
    set outline_source  "derived"
}

# Even row and site counts put the notch corner exactly at half the die, on
# the row and site grid.
set core_rows  [expr {2 * round(($height_estimate - 2.0 * $margin) / (2.0 * $row_height))}]
set core_sites [expr {2 * round(($width_estimate - 2.0 * $margin) / (2.0 * $site_width))}]
set die_height [expr {$core_rows * $row_height + 2.0 * $margin}]
set die_width  [expr {$core_sites * $site_width + 2.0 * $margin}]
set notch_x    [expr {$die_width / 2.0}]
set notch_y    [expr {$die_height / 2.0}]

proc um {value} { format %.3f $value }

set die_polygon [list 0 0 [um $die_width] 0 [um $die_width] [um $notch_y] \
                     [um $notch_x] [um $notch_y] [um $notch_x] [um $die_height] 0 [um $die_height]]

set inner_x [expr {$notch_x - $margin}]
set inner_y [expr {$notch_y - $margin}]
set outer_x [expr {$die_width - $margin}]
set outer_y [expr {$die_height - $margin}]
set core_polygon [list [um $margin] [um $margin] [um $outer_x] [um $margin] [um $outer_x] [um $inner_y] \
                      [um $inner_x] [um $inner_y] [um $inner_x] [um $outer_y] [um $margin] [um $outer_y]]

set core_area [expr {($die_width - 2.0 * $margin) * ($die_height - 2.0 * $margin) - $notch_x * $notch_y}]

set ::env(DIE_AREA)  $die_polygon
set ::env(CORE_AREA) $core_polygon

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

puts "Outline ($outline_source)"
puts [format "  standard cells      %10.1f um2" $cell_area]
puts [format "  macros              %10.1f um2" $macro_area]
puts [format "  target utilization  %10.1f %%" $::env(CORE_UTILIZATION_TARGET)]
puts [format "  L core needed       %10.1f um2" $l_area]
puts [format "  die box             %10.3f x %.3f um (W/H %.3f)" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "  notch corner        %10.3f , %.3f um" $notch_x $notch_y]
puts [format "  L core              %10.1f um2" $core_area]
puts [format "  utilization         %10.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts "  freeze with         DIE_WIDTH_UM=[um $die_width] DIE_HEIGHT_UM=[um $die_height]"
