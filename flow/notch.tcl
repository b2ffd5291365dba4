# ============================================================================
# notch.tcl   Keep-outs over the northeast notch
# ============================================================================

set block    [ord::get_db_block]
set tech     [ord::get_db_tech]
set dbu      [$block getDbUnitsPerMicron]
set die_box  [$block getDieArea]

# The die polygon already leaves the notch without rows. Every layer and the
# placer also get a keep-out there, because the router and the placer work
# on the bounding box.
set notch_x1 [expr {[$die_box xMax] / 2}]
set notch_y1 [expr {[$die_box yMax] / 2}]
set notch_x2 [$die_box xMax]
set notch_y2 [$die_box yMax]

foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer $notch_x1 $notch_y1 $notch_x2 $notch_y2
}

odb::dbBlockage_create $block $notch_x1 $notch_y1 $notch_x2 $notch_y2

puts [format "Notch keep-out: %.3f %.3f %.3f %.3f um" [expr {double($notch_x1) / $dbu}] [expr {double($notch_y1) / $dbu}] \
          [expr {double($notch_x2) / $dbu}] [expr {double($notch_y2) / $dbu}]]

# ----------------------------------------------------------------------------
# Band under the inner corner
# ----------------------------------------------------------------------------

# Every wire from the short leg to the east of the long leg passes under the
# inner corner of the notch, and there the global router ran out of
# horizontal tracks at the M5 strap columns with the cells at 50 to 57%.
# Cells in the band are held to a lower density, so that the local nets
# leave those tracks to the wires that pass.
set band_density 35
set band_box [list [expr {double($notch_x1) / $dbu - 18.0}] [expr {double($notch_y1) / $dbu - 57.0}] \
                  [expr {double($notch_x1) / $dbu + 22.0}] [expr {double($notch_y1) / $dbu}]]
create_blockage -region $band_box -max_density $band_density
puts [format "Corner band: %.3f %.3f %.3f %.3f um at %d%%" {*}$band_box $band_density]

