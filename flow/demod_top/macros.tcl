# LANES AND BUFFER SRAMS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc by_index { pattern insts } {
  set keyed {}
  foreach inst $insts {
    if { ![regexp $pattern [$inst getName] -> index] } {
      utl::error FLW 102 "no index in [$inst getName]"
    }
    lappend keyed [list $index $inst]
  }
  return [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
}

set lanes {}
set srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    demod_lane { lappend lanes $inst }
    RM_IHPSG13_2P_256x32_c2_bm_bist { lappend srams $inst }
  }
}
if { [llength $lanes] != 4 || [llength $srams] != 4 } {
  utl::error FLW 103 "expected 4 lanes and 4 buffer SRAMs, found [llength $lanes] and [llength $srams]"
}
set lanes [by_index {^u_lane([0-3])$} $lanes]
set srams [by_index {u_sbuf([0-3])[./]u_macro$} $srams]

# LANES ALONG THE NORTH EDGE
# The channels are 83 sites (39.84 um), the widest whole number of sites within 40 um. The lane row is centred,
# and the strips that the outline left at its ends hold top logic.
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [$lane_master getWidth]
set lane_height [$lane_master getHeight]
set channel [expr { ((40 * $dbu) / $site_width) * $site_width }]
set strip [expr { (($core_x1 - $core_x0 - 4 * $lane_width - 3 * $channel) / 2 / $site_width) * $site_width }]
set lane_y [expr { $core_y1 - $lane_height }]
set x [expr { $core_x0 + $strip }]
foreach lane $lanes {
  $lane setOrient R0
  $lane setLocation $x $lane_y
  $lane setPlacementStatus FIRM
  set x [expr { $x + $lane_width + $channel }]
}

# SRAMS ALONG THE SOUTH EDGE
# Mirrored about the x axis, so that the pins on their long edge face north
# into the strip of top logic. Two sit at each end, leaving the middle of the
# band to the central block.
set sram_width [[[lindex $srams 0] getMaster] getWidth]
set sram_height [[[lindex $srams 0] getMaster] getHeight]
set sram_gap [expr { 20 * $site_width }]
set sram_step [expr { (($sram_width + $sram_gap + $site_width - 1) / $site_width) * $site_width }]
set east_x [expr { (($core_x1 - $sram_width - $core_x0) / $site_width) * $site_width + $core_x0 }]
set sram_x [list $core_x0 [expr { $core_x0 + $sram_step }] [expr { $east_x - $sram_step }] $east_x]
foreach sram $srams x $sram_x {
  $sram setOrient MX
  $sram setLocation $x $core_y0
  $sram setPlacementStatus FIRM
}

# KEEP-OUTS
# A strip above each SRAM pair keeps cells off the pin edge.
set pin_keepout [expr { 2 * $row_height }]
set sram_top [expr { $core_y0 + $sram_height }]
foreach {west east} $srams {
  set x0 [[$west getBBox] xMin]
  set x1 [[$east getBBox] xMax]
  odb::dbBlockage_create $block $x0 $sram_top $x1 [expr { $sram_top + $pin_keepout }]
}

# Two rows under each lane keep its south pin edge clear for the router.
set lane_keepout [expr { 2 * $row_height }]
foreach lane $lanes {
  set box [$lane getBBox]
  odb::dbBlockage_create $block [$box xMin] [expr { $lane_y - $lane_keepout }] [$box xMax] $lane_y
}

# Beside the lanes, the channels and the end strips are left to the wires
# that leave the band for the lane edges. Cells placed there pulled the
# window's registers along the whole height of the die. The top ten rows of
# the end strips stay open for the ring ports' buffers.
set edges [list $core_x0]
foreach lane $lanes {
  lappend edges [[$lane getBBox] xMin] [[$lane getBBox] xMax]
}
lappend edges $core_x1
set ring_rows [expr { $core_y1 - 10 * $row_height }]
foreach {x0 x1} $edges {
  if { $x1 <= $x0 } {
    continue
  }
  set y1 $core_y1
  if { $x0 == $core_x0 || $x1 == $core_x1 } {
    set y1 $ring_rows
  }
  odb::dbBlockage_create $block $x0 $lane_y $x1 $y1
}

puts "macros: lanes at y [expr { double($lane_y) / $dbu }] um, channel [expr { double($channel) / $dbu }] um,\
  end strips [expr { double($strip) / $dbu }] um,\
  SRAMs at x [lmap x $sram_x { expr { double($x) / $dbu } }] um"
