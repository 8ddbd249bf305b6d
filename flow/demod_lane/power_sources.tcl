# LANE FEED POINTS
# The top feeds each lane from its TopMetal2 straps through vias onto the
# lane's TopMetal1 straps, so the lane is fed where a TopMetal2 strap of one
# net crosses a TopMetal1 strap of the same net. The points are read from the
# top's database, in lane 0's coordinates, and printed as the [power] table
# of the lane's sign-off configuration. Every lane sits at the same height.
read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane [$block findInst u_lane0]
if { $lane eq "NULL" } {
  error "no u_lane0 in $::env(TOP_ODB)"
}
if { [$lane getOrient] ne "R0" } {
  error "u_lane0 is placed [$lane getOrient], and the points assume R0"
}
lassign [$lane getLocation] lane_x lane_y
set lane_height [[$lane getMaster] getHeight]

puts "\[power\]"
foreach name {VDD VSS} {
  set columns {}
  foreach mpin [[[$lane getMaster] findMTerm $name] getMPins] {
    foreach box [$mpin getGeometry] {
      if { [[$box getTechLayer] getName] eq "TopMetal1" } {
        lappend columns [expr { ([$box xMin] + [$box xMax]) / 2 }]
      }
    }
  }
  set rows {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2" } {
        continue
      }
      set y [expr { ([$box yMin] + [$box yMax]) / 2 - $lane_y }]
      if { $y > 0 && $y < $lane_height } {
        lappend rows $y
      }
    }
  }
  if { [llength $columns] == 0 || [llength $rows] == 0 } {
    error "$name: [llength $columns] TopMetal1 straps in the lane, [llength $rows] TopMetal2 straps over it"
  }
  set points {}
  foreach x [lsort -integer -unique $columns] {
    foreach y [lsort -integer -unique $rows] {
      lappend points [format {["TopMetal1", %.2f, %.2f]} [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
    }
  }
  # One point a line, because the log truncates long lines.
  puts "sources.$name = \["
  foreach point $points {
    puts "  $point,"
  }
  puts "\]"
}
