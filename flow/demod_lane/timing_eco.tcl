source [file dirname [info script]]/setup.tcl

read_db $build_dir/routed.odb
source [file dirname [info script]]/grt_layers.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The extraction of this database at slow and fast, written by an earlier session (extract.tcl), because an
# extraction and a detailed route in one session stop on wires that the router cannot read (DRT-1010). The
# resizer still needs a wire model to bound its moves.
read_spef -corner slow $::env(ECO_SPEF_PREFIX).slow.spef
read_spef -corner fast $::env(ECO_SPEF_PREFIX).fast.spef
source $project_dir/flow/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate*}
set block [ord::get_db_block]

puts "timing_eco: before"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# SLEW
# A driver over its slew limit on the extraction takes the next larger size of its cell. repair_design would buffer
# as well, which needs global routes that a routed database lacks.
proc slew_drivers { { check -max_slew } } {
  # The check is named in each branch, since a variable in with_output_to_variable's body read nothing.
  if { $check eq "-max_capacitance" } {
    with_output_to_variable violators { report_check_types -max_capacitance -violators }
  } else {
    with_output_to_variable violators { report_check_types -max_slew -violators }
  }
  set drivers {}
  foreach line [split $violators \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
        # The database instance itself, since STA names bus bits without odb's escapes.
        lappend drivers [sta::sta_to_db_inst [$driver instance]]
      }
    }
  }
  return [lsort -unique $drivers]
}

proc upsize {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} {
    return 0
  }
  foreach larger {2 4 8 16} {
    set bigger [[ord::get_db] findMaster ${family}_$larger]
    if {$larger > $size && $bigger ne "NULL"} {
      $inst swapMaster $bigger
      return 1
    }
  }
  return 0
}

# RESIZE AND LEGALISE
# Setup is repaired by upsizing alone, since buffering needs global routes that a routed database lacks (RSZ-0074).
# Legalising then moves the resized cells and the neighbours that make room for them, but no cell on a path within
# ECO_GUARD of failing: in place, in the free sites beside each cell, MS5's lane came only from -0.305 to -0.179 ns
# for want of room, and with every neighbour free, paths that had met (an nbr_out_data port at -0.76 ns) failed.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
foreach inst [slew_drivers] {
  set master [[$inst getMaster] getName]
  if {[upsize $inst]} {
    puts "timing_eco: [$inst getName] from $master to [[$inst getMaster] getName] for its slew"
  }
}
# CAPACITANCE
# Likewise a driver over its capacitance limit, whose larger size has the larger limit (sg13g2_sdfrbpq_1 300 fF,
# _2 600 fF): the routed pin field of MS9's lane loaded four u_neighbour.nbr_in_q registers to 310 to 340 fF.
foreach inst [slew_drivers -max_capacitance] {
  set master [[$inst getMaster] getName]
  if {[upsize $inst]} {
    puts "timing_eco: [$inst getName] from $master to [[$inst getMaster] getName] for its load"
  }
}
global_route -start_incremental -allow_congestion
repair_timing -setup -sequence sizeup -skip_pin_swap -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
  -max_passes 50
puts "timing_eco: after the repair, before legalising"
report_worst_slack -max -digits 3
report_tns -digits 3

set guarded [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 10 \
    -slack_max $::env(ECO_GUARD)] {
  foreach pin [[$path path] pins] {
    if {![$pin is_top_level_port]} {
      dict set guarded [get_full_name [$pin instance]] 1
    }
  }
}
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $guarded $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "timing_eco: [llength $locked] cells on paths within $::env(ECO_GUARD) ns of failing held in place"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [dict get $before $name] master location
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
    lappend resized $inst
  }
}
puts "timing_eco: [llength $resized] cells resized or moved"
if {[llength $resized] == 0} {
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  write_db $build_dir/routed_eco.odb
  exit
}

# REROUTE
# Every signal net on a resized or moved cell is routed again, since its pins moved.
set nets [dict create]
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "timing_eco: [dict size $nets] nets routed again"
global_route -end_incremental -allow_congestion
set report $build_dir/reports/timing_eco_drc.rpt
file delete -force $report
detailed_route -output_drc $report -droute_end_iter 16 -verbose 1
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -ratio_margin 20 -allow_congestion
  detailed_route -output_drc $report -droute_end_iter 16 -verbose 1
}

# The router's reports list every violation that it leaves. The ECO may leave no more than the route stage did.
proc violations {report} {
  set count 0
  if {[file exists $report]} {
    set handle [open $report]
    foreach line [split [read $handle] \n] {
      if {[regexp {^\s*violation type:} $line]} {
        incr count
      }
    }
    close $handle
  }
  return $count
}
set left [violations $report]
set routed [violations $build_dir/reports/route_drc.rpt]
puts "timing_eco: $left routing violations left, $routed after the route stage"
if {$left > $routed} {
  error "timing_eco: $left routing violations left against $routed after the route stage, see $report"
}

# FILL
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
write_db $build_dir/routed_eco.odb
