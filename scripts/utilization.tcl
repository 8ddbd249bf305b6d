set level $::env(LEVEL)
set target 56.0
set tolerance 1.0
set partition_masters {demod_lane}

# Utilization is the area of the standard cells and SRAMs over the core area less the hardened lanes, with fill
# and decap cells left out. At the start a scan flop counts as its plain twin, since the top's floorplan database
# is written after scan replacement and the starting figure is taken before it.
proc utilization {label path} {
  global level partition_masters
  if {![file readable $path]} {
    puts "FAIL  utilization $level $label: $path is missing"
    return -1
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    puts "FAIL  utilization $level $label: $message"
    return -1
  }
  set block [[$db getChip] getBlock]
  set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $um2}]
  set cell_area 0.0
  set sram_area 0.0
  set partition_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $um2}]
    if {[$master getName] in $partition_masters} {
      set partition_area [expr {$partition_area + $area}]
    } elseif {[$master isBlock]} {
      set sram_area [expr {$sram_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      if {$label eq "start" && [regexp {^sg13g2_s(df\w+)$} [$master getName] -> plain]} {
        set twin [$db findMaster sg13g2_$plain]
        if {$twin eq "NULL"} {
          puts "FAIL  utilization $level $label: no plain twin of [$master getName]"
          return -1
        }
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $um2}]
      }
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set free_area [expr {$core_area - $partition_area}]
  if {$cells == 0 || $free_area <= 0} {
    puts "FAIL  utilization $level $label: no standard cells or no core area in $path"
    return -1
  }
  set percent [expr {100.0 * ($cell_area + $sram_area) / $free_area}]
  puts [format "      %s %s: %d cells %.0f um2, SRAMs %.0f um2, core %.0f um2 less lanes %.0f um2 (%s)" \
    $level $label $cells $cell_area $sram_area $core_area $partition_area $path]
  odb::dbDatabase_destroy $db
  return $percent
}

set failed 0

set start [utilization start $::env(START_ODB)]
if {$start < 0} {
  set failed 1
} elseif {abs($start - $target) <= $tolerance} {
  puts [format "pass  utilization %s start: %.2f%% against %.0f%% +- %.0f" $level $start $target $tolerance]
} else {
  puts [format "FAIL  utilization %s start: %.2f%% against %.0f%% +- %.0f" $level $start $target $tolerance]
  set failed 1
}

set final [utilization final $::env(FINAL_ODB)]
if {$final < 0} {
  set failed 1
} else {
  puts [format "note  utilization %s final: %.2f%% (reported, no target)" $level $final]
}

if {$failed} {
  puts "utilization $level: FAIL"
  exit 1
}
puts "utilization $level: PASS"
