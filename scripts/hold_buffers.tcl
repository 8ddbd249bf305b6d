set level $::env(LEVEL)
set path $::env(FINAL_ODB)
set limit 8.0
if {[info exists ::env(HOLD_LIMIT)]} {
  set limit $::env(HOLD_LIMIT)
}

proc give_up {message} {
  global level
  puts "FAIL  hold buffers $level: $message"
  puts "hold buffers $level: FAIL"
  exit 1
}

if {![file readable $path]} {
  give_up "$path is missing"
}
set db [odb::dbDatabase_create]
if {[catch {odb::read_db $db $path} message]} {
  give_up $message
}
set block [[$db getChip] getBlock]
set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]

# CELL AND HOLD BUFFER AREA
# repair_timing -hold names each cell it inserts hold<N>, under the module path of the pin it drives, and no other
# step of the flow uses that name. Fill, decap and macros are no part of the cell area.
set cell_area 0.0
set hold_area 0.0
set holds 0
set tree_buffers 0
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $um2}]
  set cell_area [expr {$cell_area + $area}]
  set leaf [lindex [split [$inst getName] /] end]
  if {[regexp {^hold[0-9]+$} $leaf]} {
    set hold_area [expr {$hold_area + $area}]
    incr holds
    dict incr masters [$master getName]
  } elseif {[string match clkbuf_* $leaf]} {
    incr tree_buffers
  }
}
puts "      hold buffers $level: $path"

# Hold repair runs after the clock tree, so a database without one is not the one to judge.
if {$tree_buffers == 0} {
  give_up "no clock tree buffers (clkbuf_*) in $path, so hold repair has not run on it"
}
if {$cell_area <= 0.0} {
  give_up "no standard cells in $path"
}

set percent [expr {100.0 * $hold_area / $cell_area}]
dict for {name count} $masters {
  puts "      $count $name"
}
set summary [format "%d hold buffers, %.0f of %.0f um2, %.2f%% of cell area, under %.1f%%" \
  $holds $hold_area $cell_area $percent $limit]
if {$percent < $limit} {
  puts "pass  hold buffers $level: $summary"
  puts "hold buffers $level: PASS"
  exit 0
}
puts "FAIL  hold buffers $level: $summary"
puts "hold buffers $level: FAIL"
exit 1
