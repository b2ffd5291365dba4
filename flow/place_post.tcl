# ============================================================================
# place_post.tcl   Release the cluster boxes of global placement
# ============================================================================

set block [ord::get_db_block]
foreach group [$block getGroups] {
    set name [$group getName]
    odb::dbGroup_destroy $group
    puts "Released group $name"
}
foreach region [$block getRegions] {
    set name [$region getName]
    odb::dbRegion_destroy $region
    puts "Released region $name"
}
