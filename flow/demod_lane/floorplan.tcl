source [file dirname [info script]]/setup.tcl

read_db $build_dir/synth.odb
read_sdc $func_sdc

# SYNTHESIS BUFFERS
# ABC's buffer trees are taken out before the area is counted. Left in, repair_design strings its fanout buffers
# behind them, and a select line of the interpolator went through 20 buffers in series.
remove_buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AND SRAM AREA
set sram ""
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $sram_master} {
    set sram $inst
  } else {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
if {$sram eq ""} {
  error "no instance of $sram_master in the netlist"
}
set sram_width [expr {double([[$sram getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[$sram getMaster] getHeight]) / $dbu}]
set sram_area [expr {$sram_width * $sram_height}]

# OUTLINE
# The lane keeps the plan's corrected outline, 1,946 sites by 248 rows (934.08 x 937.44 um), which the
# specification locks as a goal and the top's floorplan and feed points are built around. The cells and the SRAM
# must start at no more than 56% of it, and it must hold the SRAM with its keep-outs and the ring pins beside it.
set site_width 0.48
set row_height 3.78
set utilization 0.56
set side_keepout 10.0
set south_keepout 20.0
set ring_pin_room 40.0
set columns 1946
set rows 248

set min_columns [expr {int(ceil(($sram_width + 2 * ($side_keepout + $ring_pin_room)) / $site_width))}]
if {$columns < $min_columns} {
  error "the outline's $columns sites do not hold the SRAM with its keep-outs ($min_columns sites)"
}
set lane_width [expr {$columns * $site_width}]
set lane_height [expr {$rows * $row_height}]
if {$cell_area + $sram_area > $utilization * $lane_width * $lane_height} {
  error [format "cells %.0f um2 and SRAM %.0f um2 exceed %.0f%% of the %.2f x %.2f um outline" \
    $cell_area $sram_area [expr {100 * $utilization}] $lane_width $lane_height]
}

puts [format "lane outline: %d sites by %d rows, %.2f x %.2f um (cells %.0f um2, SRAM %.0f um2, %.1f%%)" \
  $columns $rows $lane_width $lane_height $cell_area $sram_area \
  [expr {100.0 * ($cell_area + $sram_area) / ($lane_width * $lane_height)}]]

initialize_floorplan -site CoreSite -die_area [list 0 0 $lane_width $lane_height] \
  -core_area [list 0 0 $lane_width $lane_height]

# TRACKS
# The platform's tracks miss the cell grid, so Metal1 to Metal5 take the site pitch across and a ninth of a row up.
make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# SRAM
# The SRAM lies flush with the north edge in R0, so its pins on the lower long edge face the logic to the south.
set sram_x [expr {round(($lane_width - $sram_width) / 2 / $site_width) * $site_width}]
set sram_y [expr {$lane_height - $sram_height}]
place_macro -macro_name [$sram getName] -location [list $sram_x $sram_y] -orientation R0 -exact
$sram setPlacementStatus FIRM

# SRAM KEEP-OUTS
# Rows are cut under the SRAM and its keep-outs, and a hard blockage covers the same area for the global placer.
# The wider keep-out to the south leaves room for the pin escapes and the tie cells of the BIST inputs.
cut_rows -halo_width_x $side_keepout -halo_width_y $south_keepout
set keepout [odb::dbBlockage_create $block \
  [expr {round(($sram_x - $side_keepout) * $dbu)}] [expr {round(($sram_y - $south_keepout) * $dbu)}] \
  [expr {round(($sram_x + $sram_width + $side_keepout) * $dbu)}] [expr {round($lane_height * $dbu)}]]

# PINS
# South edge, west to east: test inputs, nbr_in, the first half of the window, timing and carrier loop inputs, clocks
# and resets at the centre, taps and settings, the loop and LMS outputs, decisions and soft symbols, the second half
# of the window, nbr_out, test outputs. Ring pins sit on the north edge, ring_in west and ring_out east of the SRAM.
proc ports {args} {
  set names {}
  foreach pattern $args {
    set found {}
    foreach port [get_ports -quiet $pattern] {
      lappend found [get_full_name $port]
    }
    set found [lsort -dictionary $found]
    if {![llength $found]} {
      error "no port matches $pattern"
    }
    lappend names {*}$found
  }
  return $names
}

set window [ports win_data*]
set window_west [lrange $window 0 95]
set window_east [lrange $window 96 end]
set south_west [concat [ports scan_en test_mode scan_in*] [ports nbr_in_*] $window_west [ports win_valid tim_* car_*]]
set south_centre [ports core_clk core_rst_n ring_clk ring_rst_n]
set south_east [concat [ports eq_wr_* cfg_* lane_id* err_* lms_* dec_* soft_*] $window_east \
  [ports nbr_out_*] [ports scan_out*]]
set south [concat $south_west $south_centre $south_east]

# Pins stand three tracks apart. At two, the port buffers of the nbr_out pins packed their square of the pin field
# to 87% and detailed routing left 25 violations there.
set pin_pitch 1.44
set centre [expr {round($lane_width / 2 / 0.48) * 0.48}]
set x [expr {$centre - ([llength $south_west] + 1.5) * $pin_pitch}]
foreach name $south {
  place_pin -pin_name $name -layer Metal4 -location [list $x 0] -pin_size {0.2 0.8} -force_to_die_boundary
  set x [expr {$x + $pin_pitch}]
}

set x [expr {$sram_x - $side_keepout - $ring_pin_room / 2}]
foreach name [ports ring_in_data ring_in_frame] {
  place_pin -pin_name $name -layer Metal4 -location [list $x $lane_height] -pin_size {0.2 0.8} -force_to_die_boundary
  set x [expr {$x + $pin_pitch}]
}
set x [expr {$sram_x + $sram_width + $side_keepout + $ring_pin_room / 2}]
foreach name [ports ring_out_data ring_out_frame] {
  place_pin -pin_name $name -layer Metal4 -location [list $x $lane_height] -pin_size {0.2 0.8} -force_to_die_boundary
  set x [expr {$x + $pin_pitch}]
}

write_db $build_dir/floorplan.odb
