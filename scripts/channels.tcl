set limit 40.0
if {[info exists ::env(CHANNEL_LIMIT)]} {
  set limit $::env(CHANNEL_LIMIT)
}
set path $::env(TOP_ODB)

set failures 0
proc check {ok message} {
  global failures
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc give_up {message} {
  puts "FAIL  $message"
  puts "channels: FAIL"
  exit 1
}

if {![file readable $path]} {
  give_up "channels: $path is missing"
}
set db [odb::dbDatabase_create]
if {[catch {odb::read_db $db $path} message]} {
  give_up "channels: $message"
}
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
puts "      channels: $path"

# LANES BY INDEX
set lanes [dict create]
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "demod_lane"} {
    if {![regexp {^u_lane([0-3])$} [$inst getName] -> index] || [dict exists $lanes $index]} {
      give_up "channels: unexpected lane instance [$inst getName]"
    }
    dict set lanes $index $inst
  } elseif {[string match RM_IHPSG13_* $master]} {
    lappend srams $inst
  }
}
if {[dict size $lanes] != 4} {
  give_up "channels: [dict size $lanes] lane instances, four expected"
}
set lanes [lmap index {0 1 2 3} {dict get $lanes $index}]

# ROW OF LANES
set first [[lindex $lanes 0] getBBox]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
foreach lane $lanes {
  set name [$lane getName]
  set box [$lane getBBox]
  check [expr {[$lane isPlaced] && [$lane getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "row: $name placement status [$lane getPlacementStatus] is fixed"
  check [expr {[$box yMin] == [$first yMin] && [$box yMax] == [$first yMax]}] \
    [format "row: %s spans y %.2f to %.2f um, level with u_lane0" $name [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box yMax]) / $dbu}]]
  check [expr {[$lane getOrient] eq [[lindex $lanes 0] getOrient]}] "row: $name orientation [$lane getOrient]"
  check [expr {([$box yMin] - [$core yMin]) % $row_height == 0 && ([$box xMin] - [$core xMin]) % $site_width == 0}] \
    "row: $name sits on the top's rows and site grid"
}
check [expr {[$first yMax] == [$core yMax]}] "row: the lanes are flush with the north edge of the core"
set sram_top [tcl::mathfunc::max [$core yMin] {*}[lmap sram $srams {[$sram getBBox] yMax}]]
check [expr {[llength $srams] > 0 && $sram_top <= [$first yMin]}] \
  "row: [llength $srams] SRAMs lie south of the lanes"

# CHANNELS
set widest 0.0
foreach west [lrange $lanes 0 2] east [lrange $lanes 1 3] {
  set width [expr {double([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $dbu}]
  set widest [expr {max($widest, $width)}]
  check [expr {$width > 0.0 && $width <= $limit}] \
    [format "channel %s to %s: %.2f um, at most %.1f" [$west getName] [$east getName] $width $limit]
}

if {$failures} {
  puts [format "channels: FAIL (%d misses, widest channel %.2f um)" $failures $widest]
  exit 1
}
puts [format "channels: PASS (widest channel %.2f um, at most %.1f)" $widest $limit]
