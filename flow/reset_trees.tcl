# RESET TREES
# The resets reach the registers' asynchronous pins through the fanout buffers of repair_design, which sizes them for
# the Liberty slew and capacitance limits alone, and setup repair gives their recovery checks no margin. In MS6's top
# the core reset ran from u_resets.u_sync_core.held through an sg13g2_nand2b_1, one sg13g2_buf_2 and seven
# sg13g2_buf_1 in series, 0.46 to 1.32 ns each, and missed recovery at u_correlator.history_step[55] by 0.141 ns at
# sign-off, where MS5's placement of the same netlist had met it by 0.356 ns. The estimates of the clock-tree stage
# read -0.822 ns on that path, so the miss was visible to the flow.
#
# repair_reset_trees holds every recovery check to a margin at the stage that calls it: while some path to an
# asynchronous set or reset pin has less slack than margin_ns, each combinational cell on it, between the register
# or port that launches it and the register it resets, takes the next stronger cell of its family (_1, _2, _4, _8,
# _16), for at most `rounds` rounds. It prints every change and the worst recovery slack before and after, returns the
# number of cells resized, and leaves legalisation to the caller. A tree whose checks all meet the margin is left as it
# is. The caller has the parasitics estimated.

proc reset_tree_paths { margin_ns } {
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $margin_ns] {
    if { [$path_end check_role] eq "recovery" } {
      lappend ends $path_end
    }
  }
  return $ends
}

proc reset_tree_worst { } {
  set worst ""
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9] {
    if { [$path_end check_role] eq "recovery" } {
      set slack [expr { [$path_end slack] * 1e9 }]
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
      }
    }
  }
  if { $worst eq "" } {
    return "none"
  }
  return [format %.3f $worst]
}

proc reset_tree_upsize { inst } {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(.*)_([0-9]+)$} $master -> family size] } {
    return ""
  }
  set dont_use {}
  if { [info exists ::env(DONT_USE_CELLS)] } {
    set dont_use $::env(DONT_USE_CELLS)
  }
  foreach larger {2 4 8 16} {
    set bigger [[ord::get_db] findMaster ${family}_$larger]
    if { $larger > $size && $bigger ne "NULL" && [lsearch -exact $dont_use ${family}_$larger] < 0 } {
      $inst swapMaster $bigger
      return ${family}_$larger
    }
  }
  return ""
}

proc repair_reset_trees { margin_ns { rounds 6 } } {
  set block [ord::get_db_block]
  set before [reset_tree_worst]
  set resized 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    set names {}
    set ends [reset_tree_paths $margin_ns]
    foreach path_end $ends {
      # The path's pins run from the reset pin back to the launching port or register and on through the clock
      # network; the walk stops at the first clock pin and drops the output behind it, so the launching register and
      # the reset register keep their cells.
      set drivers {}
      foreach pin [lrange [[$path_end path] pins] 1 end] {
        if { [get_property $pin is_clock] } {
          set drivers [lrange $drivers 0 end-1]
          break
        }
        if { [$pin is_driver] && ![$pin is_top_level_port] } {
          lappend drivers [get_full_name [$pin instance]]
        }
      }
      lappend names {*}$drivers
    }
    set changed 0
    foreach name [lsort -unique $names] {
      set inst [$block findInst $name]
      if { $inst eq "NULL" } {
        continue
      }
      set master [[$inst getMaster] getName]
      set bigger [reset_tree_upsize $inst]
      if { $bigger ne "" } {
        puts "repair_reset_trees: round $round $name from $master to $bigger"
        incr changed
      }
    }
    puts "repair_reset_trees: round $round, [llength $ends] recovery checks below $margin_ns ns, $changed cells resized"
    if { $changed == 0 } {
      break
    }
    incr resized $changed
    estimate_parasitics {*}$::reset_tree_estimate
  }
  puts "repair_reset_trees: worst recovery slack $before ns before, [reset_tree_worst] ns after, $resized cells resized"
  return $resized
}

# The estimate that repair_reset_trees refreshes after each round; a caller on global routes sets -global_routing.
if { ![info exists ::reset_tree_estimate] } {
  set ::reset_tree_estimate -placement
}
