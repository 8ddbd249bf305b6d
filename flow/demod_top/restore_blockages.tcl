# BLOCKAGES BACK
# Run after global placement (POST_GLOBAL_PLACE_TCL). regions.tcl took the placement blockages out for global
# placement and kept their boxes in the block property top_blockages; they are put back here, before resizing and
# legalisation, so that no cell is legalised into a channel, an end strip or a keep-out strip.
set block [ord::get_db_block]
set property [odb::dbStringProperty_find $block top_blockages]
if { $property eq "NULL" } {
  utl::error FLW 142 "restore_blockages: the block has no top_blockages property"
}
set restored 0
foreach box [$property getValue] {
  lassign [split $box ,] x0 y0 x1 y1 soft
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  if { $soft } {
    $blockage setSoft
  }
  incr restored
}
odb::dbProperty_destroy $property
if { $restored == 0 } {
  utl::error FLW 143 "restore_blockages: no blockage boxes kept"
}
puts "restore_blockages: $restored placement blockages back"

# REGIONS OUT
# The regions only steer global placement. Detailed placement keeps cells that belong to no group out of every
# region, and the buffers that repair adds after this stage belong to none: in TR7c it could not place 4,411 of
# them (DPL-0034). Each cell is legalised from its global position instead.
set regions 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr regions
}
puts "restore_blockages: $regions placement regions removed"
