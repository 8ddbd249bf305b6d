# DIE AND CORE FROM THE LANE OUTLINE
# Every size is a whole number of sites and rows, so that the four lanes sit on
# the top's own rows and site grid.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set site NULL
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if { $found != "NULL" } {
    set site $found
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

set lane_master [[$block findInst u_lane0] getMaster]
if { [$lane_master getWidth] % $site_width != 0 || [$lane_master getHeight] % $row_height != 0 } {
  utl::error FLW 101 "the lane outline is not a whole number of sites and rows"
}
set lane_sites [expr { [$lane_master getWidth] / $site_width }]
set lane_rows [expr { [$lane_master getHeight] / $row_height }]

# The channel may not exceed 40 um, the margin may not fall below it.
set limit [expr { 40 * $dbu }]
set channel_sites [expr { $limit / $site_width }]
set margin_sites [expr { int(ceil(double($limit) / $site_width)) }]
set margin_rows [expr { int(ceil(double($limit) / $row_height)) }]

# TOP AREA AT THE START
# The area that the top's cells will take once the floorplan has removed the synthesis buffers and given each tie
# load a tie cell of its own. Every buffer is left out here, since nearly all of them are synthesis buffers. Flops
# count as synthesized, before scan replacement, as at the lane.
set top_cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { $name == "demod_lane" || [string match "sg13g2_buf_*" $name] } {
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  if { $name == "sg13g2_tiehi" || $name == "sg13g2_tielo" } {
    set loads 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        incr loads [expr { [llength [[$iterm getNet] getITerms]] - 1 }]
      }
    }
    set area [expr { $area * max(1, $loads) }]
  }
  set top_cell_area [expr { $top_cell_area + $area }]
}
set lane_area [expr { double([$lane_master getWidth]) * [$lane_master getHeight] }]

# END STRIPS
# The lanes sit in the middle of the core with fixed channels. A strip of top logic at each end of the lane row
# grows, and the die with it at 3:1, until the top starts at 56% of the core that the lanes leave.
set target_utilization 0.56
set strip_sites 0
while { 1 } {
  set die_sites [expr { 2 * $margin_sites + 2 * $strip_sites + 4 * $lane_sites + 3 * $channel_sites }]
  set die_rows [expr { int(round($die_sites * $site_width / 3.0 / $row_height)) }]
  set core_area [expr { double($die_sites - 2 * $margin_sites) * $site_width \
    * ($die_rows - 2 * $margin_rows) * $row_height }]
  set utilization [expr { $top_cell_area / ($core_area - 4 * $lane_area) }]
  if { $utilization <= $target_utilization } {
    break
  }
  incr strip_sites
}

set die_width [expr { $die_sites * $site_width }]
set die_height [expr { $die_rows * $row_height }]
set margin_x [expr { $margin_sites * $site_width }]
set margin_y [expr { $margin_rows * $row_height }]

set die_box [list 0 0 $die_width $die_height]
set core_box [list $margin_x $margin_y [expr { $die_width - $margin_x }] [expr { $die_height - $margin_y }]]
set ::env(DIE_AREA) [lmap value $die_box { format %.3f [expr { double($value) / $dbu }] }]
set ::env(CORE_AREA) [lmap value $core_box { format %.3f [expr { double($value) / $dbu }] }]

puts "outline: lane $lane_sites sites x $lane_rows rows, channel $channel_sites sites,\
  margins $margin_sites sites and $margin_rows rows, end strips $strip_sites sites"
puts [format "outline: top cells without buffers %.0f um2, starting utilization %.1f%%" \
  [expr { $top_cell_area / $dbu / $dbu }] [expr { 100 * $utilization }]]
puts "outline: die $die_sites sites x $die_rows rows, DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
