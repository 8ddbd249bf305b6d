# CHIP GRID FEED POINTS
# The top's TopMetal2 straps are part of the chip grid, which carries the
# supply across the die and joins them where they leave the block. Each VDD
# and VSS strap is fed at both of its ends, 3 um inside the die edge. The
# points are printed as the [power] table of the sign-off configuration.
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set inset [expr { 3 * $dbu }]

puts "\[power\]"
foreach name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != "TopMetal2" } {
        continue
      }
      set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
      foreach x [list [expr { max([$box xMin], [$die xMin] + $inset) }] [expr { min([$box xMax], [$die xMax] - $inset) }]] {
        lappend points [format {["TopMetal2", %.2f, %.2f]} [expr { double($x) / $dbu }] $y]
      }
    }
  }
  # One point a line, because the log truncates long lines.
  puts "sources.$name = \["
  foreach point [lsort -unique $points] {
    puts "  $point,"
  }
  puts "\]"
}
