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
