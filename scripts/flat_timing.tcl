set script [file normalize [info script]]
set project_dir [file dirname [file dirname $script]]
set out_dir [file normalize $::env(FLAT_OUT)]
set modes {func shift}
set corners {slow fast}

# CORNERS
# The kit's SRAM has no fast view at -40 C, so its -55 C view stands in, as in the flow.
set cell_view [dict create slow slow_1p08V_125C fast fast_1p32V_m40C]
set sram_view [dict create slow slow_1p08V_125C fast fast_1p32V_m55C]
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist

# TARGETS
set insertion_limit 4.6
set skew_limit 0.7
set offset_tolerance 0.15

# CLOCK SCHEDULE
# Each group of sinks has its clock, its planned offset in ns and its row in the clock schedule.
set schedule [dict create \
  lane_sram  {core_clk 0.0 {lane ``u_symbuf`` A_CLK and B_CLK}} \
  top_sram_b {core_clk 0.0 {top ``u_sbuf*`` B_CLK}} \
  top_sram_a {adc_wclk 0.0 {top ``u_sbuf*`` A_CLK}} \
  lane_skew  {core_clk 0.45 {lane ``u_derot/u_point_on.d_q`` registers}} \
  loop       {core_clk 0.0 {loop boundary registers}}]

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

# Unused ports and SRAM outputs carry no parasitics, so only an unannotated driver with a load counts, and every
# partly annotated one.
proc unannotated {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $text \
      -> count names partial partial_names]} {
    error "report_parasitic_annotation printed no count"
  }
  set loaded {}
  foreach line [split $partial_names "\n"] {
    if {[regexp {^ (\S+)$} $line -> name]} {
      lappend loaded "$name (partly)"
    }
  }
  if {[llength $loaded] != $partial} {
    error "report_parasitic_annotation listed [llength $loaded] of $partial partially annotated drivers"
  }
  foreach name [split $names "\n"] {
    set name [string trim $name]
    if {$name eq ""} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq "" && [get_ports -quiet $name] ne ""} {
      set driver [sta::get_port_pin [get_ports $name]]
    }
    if {$driver eq ""} {
      error "unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      if {$pin ne $driver} {
        lappend loaded $name
        break
      }
    }
  }
  return $loaded
}

# ONE MODE AT ONE CORNER
# Every session loads one corner alone, because with several loaded OpenSTA mixes their clock latencies.
proc worker {mode corner} {
  global project_dir cell_view sram_view sram_master schedule

  define_corners $corner
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $cell_view $corner].lib
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram_master}_[dict get $sram_view $corner].lib

  read_verilog $::env(LANE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design demod_top
  foreach index {0 1 2 3} {
    if {[llength [get_cells -quiet u_lane$index/*]] == 0} {
      error "u_lane$index is not linked to the lane's netlist"
    }
  }

  set spef [dict get $cell_view $corner].spef
  read_spef $::env(TOP_PARASITICS)/$spef
  foreach index {0 1 2 3} {
    read_spef -path u_lane$index $::env(LANE_PARASITICS)/$spef
  }
  set missing [unannotated]
  puts "result unannotated [llength $missing] [lrange $missing 0 4]"

  set ::clock_tree_built 1
  read_sdc $project_dir/constraints/demod_top.$mode.sdc
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # SLACK
  puts "result setup [worst_slack -max] [sta::endpoint_violation_count max]"
  puts "result hold [worst_slack -min] [sta::endpoint_violation_count min]"
  set report $::env(FLAT_OUT)/${mode}_$corner.rpt
  with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3
  }
  set channel [open $report w]
  puts $channel $paths
  close $channel

  if {$mode ne "func" || $corner ne "slow"} {
    puts "result done"
    return
  }

  # CLOCK ARRIVAL AT EVERY SINK
  # The latency of a sink is the late arrival of its clock's rising edge at the clock pin.
  set srams [get_cells -hierarchical -filter "ref_name == $sram_master"]
  set sram_pins [lmap pin [get_pins -of_objects $srams] {expr {[$pin port_name] in {A_CLK B_CLK} ? $pin : [continue]}}]
  set registers [lmap pin [all_registers -edge_triggered -clock_pins] {expr {$pin in $sram_pins ? [continue] : $pin}}]
  if {[llength $srams] != 8 || [llength $sram_pins] != 16} {
    error "[llength $srams] SRAMs with [llength $sram_pins] clock pins, 8 and 16 expected"
  }
  set latency [dict create]
  set register_pin [dict create]
  foreach pin [concat $registers $sram_pins] {
    set name [get_full_name $pin]
    dict set register_pin [get_full_name [$pin instance]] $name
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ } [$path tag] -> clock]} {
        continue
      }
      set time [ns [$path arrival]]
      if {![dict exists $latency $clock $name] || $time > [dict get $latency $clock $name]} {
        dict set latency $clock $name $time
      }
    }
    $paths finish
  }

  # SCHEDULED SINKS
  set planned [dict create]
  foreach pin $sram_pins {
    set name [get_full_name $pin]
    if {[string match u_lane* $name]} {
      dict set planned $name lane_sram
    } elseif {[$pin port_name] eq "B_CLK"} {
      dict set planned $name top_sram_b
    } else {
      dict set planned $name top_sram_a
    }
  }

  # The lane's useful skew: the derotator's digit registers sit behind three buffers of their own (cts.tcl).
  set skewed [lmap pin $registers {
    expr {[string match u_lane*/u_derot/u_point_on.d_q* [get_full_name $pin]] ? [get_full_name $pin] : [continue]}}]
  if {[llength $skewed] == 0} {
    error "no register matches u_lane*/u_derot/u_point_on.d_q"
  }
  foreach name $skewed {
    dict set planned $name lane_skew
  }

  # The loop boundary registers are the first registers on either side of each lane's window, loop and error ports.
  set boundary 0
  foreach index {0 1 2 3} {
    set inputs [get_pins [list u_lane$index/win_* u_lane$index/tim_* u_lane$index/car_*]]
    set outputs [get_pins u_lane$index/err_*]
    set found [concat \
      [sta::find_fanout_pins $inputs 1 1 0 0 0 0] [sta::find_fanin_pins $inputs 1 1 0 0 0 0] \
      [sta::find_fanout_pins $outputs 1 1 0 0 0 0] [sta::find_fanin_pins $outputs 1 1 0 0 0 0]]
    foreach pin $found {
      set instance [get_full_name [$pin instance]]
      if {[dict exists $register_pin $instance]} {
        set name [dict get $register_pin $instance]
        if {![dict exists $planned $name]} {
          dict set planned $name loop
          incr boundary
        }
      }
    }
  }
  puts "result boundary $boundary"

  # MEAN ARRIVAL AT EACH CLOCK'S REGISTERS
  set register_names [lmap pin $registers {get_full_name $pin}]
  foreach clock {core_clk adc_wclk} {
    if {![dict exists $latency $clock]} {
      error "$clock reaches no sink"
    }
    set sum 0.0
    set count 0
    foreach name $register_names {
      if {[dict exists $latency $clock $name]} {
        set sum [expr {$sum + [dict get $latency $clock $name]}]
        incr count
      }
    }
    set mean($clock) [expr {$sum / $count}]
    puts "result mean_$clock $mean($clock) $count"
  }

  # INSERTION DELAY AND UNSCHEDULED SKEW
  set core_sinks [dict get $latency core_clk]
  set latest {}
  set lowest {}
  set highest {}
  dict for {name time} $core_sinks {
    set offset 0.0
    if {[dict exists $planned $name]} {
      set offset [lindex [dict get $schedule [dict get $planned $name]] 1]
    }
    if {$latest eq "" || $time > [lindex $latest 0]} {
      set latest [list $time $name]
    }
    set unscheduled [expr {$time - $offset}]
    if {$lowest eq "" || $unscheduled < [lindex $lowest 0]} {
      set lowest [list $unscheduled $name]
    }
    if {$highest eq "" || $unscheduled > [lindex $highest 0]} {
      set highest [list $unscheduled $name]
    }
  }
  puts "result sinks core_clk [dict size $core_sinks]"
  puts "result insertion [lindex $latest 0] [lindex $latest 1]"
  puts "result skew [expr {[lindex $highest 0] - [lindex $lowest 0]}] [lindex $lowest 1] [lindex $highest 1]"

  # ACHIEVED OFFSETS
  dict for {name group} $planned {
    set clock [lindex [dict get $schedule $group] 0]
    if {![dict exists $latency $clock $name]} {
      error "$name is a scheduled $clock sink that $clock does not reach"
    }
    puts "result offset $group [expr {[dict get $latency $clock $name] - $mean($clock)}] $name"
  }

  # WINDOW RESET ASSERTION
  # The ADC reset clears the window from a core_clk register, so the clear of win_valid, which every lane and the
  # top's group counters sample and which keeps them in step, must reach them within the cycle. OpenSTA times the
  # clear-to-Q arcs only when asked. Paths through the window's data registers are left out, since the lanes ignore
  # their data while win_valid is low.
  set window_reset [get_cells -quiet u_resets.u_sync_buffer_read.q*]
  set window_valid [get_pins -quiet u_window.win_valid*/Q]
  if {[llength $window_reset] != 1 || [llength $window_valid] != 1} {
    error "[llength $window_reset] cells match u_resets.u_sync_buffer_read.q and [llength $window_valid] pins u_window.win_valid/Q"
  }
  sta::set_preset_clr_arcs_enabled 1
  set ends [find_timing_paths -from $window_reset -through $window_valid -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "no timed path from the window reset's register through u_window.win_valid"
  }
  set worst [lindex $ends 0]
  puts "result window_reset [ns [$worst slack]] [llength $ends] [get_full_name [$worst pin]]"
  with_output_to_variable paths {
    report_checks -from $window_reset -through $window_valid -path_delay max -format full_clock_expanded -digits 3
  }
  set channel [open $::env(FLAT_OUT)/window_reset.rpt w]
  puts $channel $paths
  close $channel
  sta::set_preset_clr_arcs_enabled 0
  puts "result done"
}

if {[info exists ::env(FLAT_MODE)]} {
  if {[catch {worker $::env(FLAT_MODE) $::env(FLAT_CORNER)} message]} {
    puts "result error $message"
    exit 1
  }
  exit 0
}

# SESSIONS
# The two corners of a mode run side by side, one thread each.
file mkdir $out_dir
foreach name {TOP_NETLIST LANE_NETLIST} {
  if {![file readable $::env($name)]} {
    puts "FAIL  flat timing: $::env($name) is missing"
    puts "flat timing: FAIL"
    exit 1
  }
}
foreach mode $modes {
  foreach corner $corners {
    set log $out_dir/${mode}_$corner.log
    file delete $log $log.rc
    exec sh -c "FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT='$out_dir' sta -no_init -exit '$script' >'$log' 2>&1;\
      echo \$? >'$log.rc'" &
  }
  foreach corner $corners {
    while {![file exists $out_dir/${mode}_$corner.log.rc]} {
      after 5000
    }
  }
}

# RESULTS
set failures 0
proc check {ok message} {
  global failures
  if {$ok} {
    puts "pass  flat $message"
  } else {
    puts "FAIL  flat $message"
    incr failures
  }
}

set offsets [dict create]
foreach mode $modes {
  foreach corner $corners {
    set log $out_dir/${mode}_$corner.log
    set channel [open $log]
    set lines [split [read $channel] "\n"]
    close $channel
    set channel [open $log.rc]
    set status [string trim [read $channel]]
    close $channel
    set results [dict create]
    foreach line $lines {
      if {[regexp {^result (\S+) ?(.*)$} $line -> key value]} {
        if {$key eq "offset"} {
          dict lappend offsets [lindex $value 0] [lrange $value 1 2]
        } else {
          dict set results $key $value
        }
      }
    }
    if {$status ne "0" || ![dict exists $results done]} {
      set reason [expr {[dict exists $results error] ? [dict get $results error] : "exit $status, see $log"}]
      check 0 "$mode $corner: the session did not finish: $reason"
      continue
    }
    set unannotated [dict get $results unannotated]
    check [expr {[lindex $unannotated 0] == 0}] \
      "$mode $corner: [lindex $unannotated 0] loaded drivers without parasitics, such as [lrange $unannotated 1 end]"
    foreach kind {setup hold} {
      lassign [dict get $results $kind] slack failing
      check [expr {$slack >= 0.0}] [format "%s %s %s: worst slack %.3f ns, %d failing endpoints" \
        $mode $corner $kind $slack $failing]
    }
    if {$mode ne "func" || $corner ne "slow"} {
      continue
    }

    puts [format "      core_clk: %s sinks, mean arrival %.3f ns at %d registers, %s loop boundary registers" \
      [lindex [dict get $results sinks] 1] {*}[dict get $results mean_core_clk] \
      [dict get $results boundary]]
    lassign [dict get $results insertion] insertion pin
    check [expr {$insertion <= $insertion_limit}] \
      [format "core_clk insertion delay %.3f ns at %s, at most %.1f" $insertion $pin $insertion_limit]
    lassign [dict get $results skew] skew early late
    check [expr {$skew <= $skew_limit}] \
      [format "core_clk unscheduled skew %.3f ns from %s to %s, at most %.1f" $skew $early $late $skew_limit]
    lassign [dict get $results window_reset] slack ends pin
    check [expr {$slack >= 0.0}] [format \
      "window reset: worst slack %.3f ns over %d endpoints from u_resets.u_sync_buffer_read.q through the clear of u_window.win_valid, at %s" \
      $slack $ends $pin]
  }
}

# ACHIEVED OFFSETS AGAINST THE SCHEDULE
set achieved [dict create]
dict for {group row} $schedule {
  lassign $row clock plan title
  if {![dict exists $offsets $group]} {
    check 0 "offset $title: no sink measured"
    dict set achieved $title "not measured"
    continue
  }
  set values [lmap entry [dict get $offsets $group] {lindex $entry 0}]
  set worst [lindex [lsort -real -decreasing -index 0 [lmap entry [dict get $offsets $group] \
    {list [expr {abs([lindex $entry 0] - $plan)}] {*}$entry}]] 0]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  check [expr {[lindex $worst 0] <= $offset_tolerance}] [format \
    "offset %s: %d sinks, %.3f to %.3f ns against %.2f, worst %s off by %.3f, at most %.2f" \
    $title [llength $values] $low $high $plan [lindex $worst 2] [lindex $worst 0] $offset_tolerance]
  dict set achieved $title [format "%.2f to %.2f" $low $high]
}

# SCHEDULE DOCUMENT
# The achieved column and the line that names the run are rewritten in place; the rest of the document is not
# touched.
if {[info exists ::env(SCHEDULE_DOC)] && [dict size $offsets]} {
  set commit [exec git -C $project_dir rev-parse --short HEAD]
  set channel [open $::env(SCHEDULE_DOC)]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  set row ""
  set cell 0
  set written {}
  foreach line $lines {
    if {[regexp {^   \* - (.*)$} $line -> first]} {
      set row $first
      set cell 1
    } elseif {[regexp {^     - } $line]} {
      incr cell
      if {$cell == 4 && [dict exists $achieved $row]} {
        set line "     - [dict get $achieved $row]"
      }
    } elseif {[string match "Achieved offsets:*" $line]} {
      set inputs [string map [list $project_dir/ ""] "$::env(TOP_NETLIST) and $::env(LANE_NETLIST)"]
      set line "Achieved offsets: flat timing at commit $commit, on $inputs with their slow-corner parasitics."
    }
    lappend written $line
  }
  set channel [open $::env(SCHEDULE_DOC) w]
  puts $channel [join $written "\n"]
  close $channel
  puts "      achieved offsets written to $::env(SCHEDULE_DOC)"
}

if {$failures} {
  puts "flat timing: FAIL ($failures misses)"
  exit 1
}
puts "flat timing: PASS"
