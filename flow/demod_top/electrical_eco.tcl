# ELECTRICAL ECO ON THE ROUTED TOP
# The repair after global routing mends slew, capacitance and fanout on the global routes' estimates, but the
# sign-off extraction of the routed database still finds misses: in TR18, slew over Liberty's limit at 17 pins at
# slow, on the nets that broadcast the shared LMS tap writes and configuration to lanes 1 to 3 (a buffer at
# x = 1,300 to 1,500 um driving 2.2 mm to lane 3), on lane 0's lms_grad outputs into the top's muxes 1.3 mm away,
# on the neighbour wrap into lane 0 (2.5 mm) and on a lane 3 scan output; capacitance over at one window register
# that drives lanes 2 and 3; fanout over at a buffer of that repair (load_slew8604, 44 mux selects).
#
# Each round has two sessions (electrical_eco.sh), for the reason given in lane_clock_eco.tcl (an extraction and a
# detailed route in one session stop with DRT-1010). The first (ECO_STEP = measure) extracts the routed database as
# sign-off does (extract_slow of lane_clock_eco.tcl's kind: OpenRCX with the kit's rules, the cut resistances of
# flow/rc.tcl, capacitance scaled by 1.12), reads the slow corner's slew, capacitance and fanout violators and writes
# the plan, one net a line. The second (ECO_STEP = apply) reads the database again and, on each planned signal net:
# - slew or capacitance: one buffer at the midpoint between the driver and the farthest load, which takes every
#   load nearer to it than to the driver; each wire is then about half as long;
# - fanout: the loads split by location into groups of at most ECO_FANOUT_GROUP, one buffer at each group's centre;
# - clock: a clock net whose sinks see more than ECO_CLOCK_SLEW at slow (sign-off's 150 ps clock slew limit holds at
#   typical, where slews are lower) has its driving buffer moved, with the net's dummy loads, to the midpoint between
#   the buffer's own driver and its sinks' centre. In TR18 a buffer that repair_clock_nets put at x = 1,314 um drove
#   adc_in_data registers 0.9 to 1.2 mm away (223 ps at typical); moved, each wire is about half as long, and no
#   cell is added to the tree.
# Other clock nets are left. The new and moved cells are legalised with every other cell locked, in sites that
# fillers free around them, the changed nets are routed again, antennas repaired and the fillers put back.
#
# Inputs (environment): ECO_STEP, ECO_INPUT, ECO_OUTPUT (apply), ECO_PLAN, ECO_ROUND, ECO_DIR, ECO_LIBS (slow
# Liberty), ECO_SDC, ECO_RULES, ECO_ITERATIONS, ECO_FANOUT_GROUP, ECO_CLOCK_SLEW (ns), FILL_CELLS, TOP_FLOW_DIR.
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_INPUT)
source $::env(TOP_FLOW_DIR)/fastroute.tcl
source $::env(TOP_FLOW_DIR)/box_reroute.tcl
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set wire_buffer sg13g2_buf_8
set group_buffer sg13g2_buf_4
set group_size $::env(ECO_FANOUT_GROUP)
define_process_corner -ext_model_index 0 X

proc extract_slow { name } {
  foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(ECO_RULES)
  set raw $::env(ECO_DIR)/$name.raw.spef
  set slow $::env(ECO_DIR)/$name.slow.spef
  write_spef $raw
  set in [open $raw]
  set out [open $slow w]
  set scaled 0
  while { [gets $in line] >= 0 } {
    if { [regexp {^\*C_UNIT 1 PF} $line] } {
      set line "*C_UNIT 1.12 PF"
      incr scaled
    }
    puts $out $line
  }
  close $in
  close $out
  if { $scaled != 1 } {
    utl::error FLW 180 "electrical_eco: $raw has no capacitance unit line of 1 PF to scale"
  }
  read_spef $slow
}

# The violators of one check, read from report_check_types: every line is a title, a header, a rule, a blank or a
# violator; any other line stops the stage.
proc violators { option title file } {
  report_check_types $option -violators > $file
  set pins {}
  set in [open $file]
  while { [gets $in line] >= 0 } {
    if { [string trim $line] eq "" || [string trim $line] eq $title || [regexp {^Pin\s+Limit} $line] ||
         [regexp {^-+$} $line] } {
      continue
    }
    if { [regexp {^(\S+)\s+(\S+)\s+\S+\s+\S+ \(VIOLATED\)$} $line -> pin limit] } {
      lappend pins [list $pin $limit]
      continue
    }
    close $in
    utl::error FLW 181 "electrical_eco: unparsed line in $file: '$line'"
  }
  close $in
  return $pins
}

proc iterm_point { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc net_driver_point { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [iterm_point $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      set box [$bterm getBBox]
      return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  utl::error FLW 182 "electrical_eco: net [$net getName] has no driver"
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# A point outside every block (lanes and SRAMs), moved to the nearest edge of a block that holds it.
proc outside_blocks { point } {
  global block dbu
  lassign $point x y
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax] } {
      set gap [expr { 6 * $dbu }]
      set moves [list [list [expr { $x - [$box xMin] }] [expr { [$box xMin] - $gap }] $y] \
                      [list [expr { [$box xMax] - $x }] [expr { [$box xMax] + $gap }] $y] \
                      [list [expr { $y - [$box yMin] }] $x [expr { [$box yMin] - $gap }]] \
                      [list [expr { [$box yMax] - $y }] $x [expr { [$box yMax] + $gap }]]]
      lassign [lindex [lsort -real -index 0 $moves] 0] -> x y
    }
  }
  return [list $x $y]
}

# Groups of at most size loads, split across the longer side of their bounding box.
proc split_loads { loads size } {
  if { [llength $loads] <= $size } {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [iterm_point $load] x y
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set span_y [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set index [expr { $span_x >= $span_y ? 0 : 1 }]
  set keyed {}
  foreach load $loads {
    lappend keyed [list [lindex [iterm_point $load] $index] $load]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_loads [lrange $sorted 0 [expr { $half - 1 }]] $size] \
                 [split_loads [lrange $sorted $half end] $size]]
}

proc centre { loads } {
  set sx 0
  set sy 0
  foreach load $loads {
    lassign [iterm_point $load] x y
    set sx [expr { $sx + $x }]
    set sy [expr { $sy + $y }]
  }
  return [list [expr { $sx / [llength $loads] }] [expr { $sy / [llength $loads] }]]
}

# The nearest gap between placed cells within 80 um of rows and 400 um along them that holds a cell of this width,
# on its row's site grid; the place is then taken. Reads and updates the global dict occupied (row y -> spans).
proc find_site { point width } {
  global block dbu occupied
  lassign $point x y
  set reach_y [expr { 80 * $dbu }]
  set reach_x [expr { 400 * $dbu }]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    if { abs($row_y - $y) > $reach_y } {
      continue
    }
    set lo [expr { max([$box xMin], $x - $reach_x) }]
    set hi [expr { min([$box xMax], $x + $reach_x) }]
    if { $hi - $lo < $width } {
      continue
    }
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    # One free site either side, the legaliser's padding.
    set need [expr { $width + 2 * $site }]
    set spans {}
    if { [dict exists $occupied $row_y] } {
      foreach span [dict get $occupied $row_y] {
        if { [lindex $span 1] > $lo && [lindex $span 0] < $hi } {
          lappend spans $span
        }
      }
    }
    lappend spans [list $hi $hi]
    set edge $lo
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span s0 s1
      if { $s0 - $edge >= $need } {
        set want [expr { min(max($x - $width / 2, $edge + $site), $s0 - $width - $site) }]
        set cand [expr { $origin + (($want - $origin + $site - 1) / $site) * $site }]
        if { $cand + $width + $site > $s0 } {
          set cand [expr { $origin + (($want - $origin) / $site) * $site }]
        }
        if { $cand >= $edge + $site && $cand + $width + $site <= $s0 } {
          set cost [expr { abs($cand + $width / 2 - $x) + abs($row_y - $y) }]
          if { $best eq "" || $cost < [lindex $best 0] } {
            set best [list $cost $cand $row_y [$row getOrient]]
          }
        }
      }
      if { $s1 > $edge } {
        set edge $s1
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 194 [format "electrical_eco: no free gap of %.2f um within reach of (%.0f, %.0f) um" \
      [expr { double($width) / $dbu }] [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  }
  lassign $best cost cand row_y orient
  dict lappend occupied $row_y [list $cand [expr { $cand + $width }]]
  return [list $cand $row_y $orient]
}

# The nets of the violations that the report pairs with a cell or block ("inst:" among its sources), the shorts of
# a net forced over a lane's obstruction; only these go into boxes here. On TR18c's database the resizing trial's
# router came down to 3 violations between nets in ten iterations, and boxing those six nets took the count to 49
# and then 95.
proc blocked_nets { report } {
  set names {}
  set file [open $report]
  set sources {}
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      if { [regexp {inst:} $sources] } {
        foreach source $sources {
          if { [regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS} } {
            dict set names $name 1
          }
        }
      }
    }
  }
  close $file
  return [dict keys $names]
}

set round $::env(ECO_ROUND)
if { $::env(ECO_STEP) eq "measure" } {
  extract_slow round_$round
  set plan [dict create]
  set kinds {slew -max_slew {max slew} capacitance -max_capacitance {max capacitance} fanout -max_fanout {max fanout}}
  foreach {kind option title} $kinds {
    set pins [violators $option $title $::env(ECO_DIR)/round_${round}_$kind.rpt]
    puts "electrical_eco: round $round, [llength $pins] $kind violators"
    foreach item $pins {
      lassign $item name limit
      set pin [get_pins $name]
      if { [llength $pin] != 1 } {
        utl::error FLW 183 "electrical_eco: [llength $pin] pins named $name"
      }
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if { [$net getSigType] eq "CLOCK" } {
        puts "electrical_eco: round $round, $kind at $name on clock net [$net getName] left"
        continue
      }
      # Sign-off counts fanout without the antenna diodes, which the report counts.
      if { $kind eq "fanout" } {
        set loads 0
        foreach other [$net getITerms] {
          if { [$other isInputSignal] && [[[$other getInst] getMaster] getType] ne "CORE_ANTENNACELL" } {
            incr loads
          }
        }
        if { $loads <= $limit } {
          puts "electrical_eco: round $round, fanout at $name is $loads without diodes, within $limit, left"
          continue
        }
      }
      # Fanout outranks slew and capacitance on one net: its groups shorten the wires too.
      if { ![dict exists $plan [$net getName]] || $kind eq "fanout" } {
        dict set plan [$net getName] $kind
      }
    }
  }
  # Clock nets: the worst slew at any register's or latch's clock pin (Liberty's register clock pins), the pins
  # that sign-off holds to its clock slew limit; the tree's own buffer inputs are not. The lanes and SRAMs are left
  # out: the lane clock balance puts its buffers beside the lanes' pins on purpose.
  set clock_nets 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set worst 0.0
    set sink ""
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock] } {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if { [llength $pin] != 1 } {
        utl::error FLW 190 "electrical_eco: [llength $pin] pins for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      set port [$pin liberty_port]
      if { $port eq "NULL" || ![get_property $port is_register_clock] } {
        continue
      }
      set slew [get_property $pin slew_max]
      if { ![string is double -strict $slew] } {
        utl::error FLW 191 "electrical_eco: no slew at [get_full_name $pin] ('$slew')"
      }
      if { $slew > $worst } {
        set worst $slew
        set sink [get_full_name $pin]
      }
    }
    incr clock_nets
    # slew_max is in the user's time unit (ns, as the SDC sets it).
    if { $worst > $::env(ECO_CLOCK_SLEW) } {
      puts [format "electrical_eco: round %d, clock net %s reaches %s at %.3f ns" $round [$net getName] $sink $worst]
      dict set plan [$net getName] clock
    }
  }
  puts "electrical_eco: round $round, $clock_nets clock nets read"
  set file [open $::env(ECO_PLAN) w]
  dict for {net kind} $plan {
    puts $file [list $net $kind]
  }
  close $file
  puts "electrical_eco: round $round, [dict size $plan] nets planned"
} elseif { $::env(ECO_STEP) eq "apply" } {
  set plan {}
  set file [open $::env(ECO_PLAN)]
  while { [gets $file line] >= 0 } {
    if { [llength $line] != 2 || [lindex $line 1] ni {slew capacitance fanout clock} } {
      utl::error FLW 184 "electrical_eco: unreadable plan line '$line' in $::env(ECO_PLAN)"
    }
    lappend plan $line
  }
  close $file
  # Where each buffer goes and which loads it takes, decided before any change.
  set buffers {}
  set moves {}
  foreach item $plan {
    lassign $item name kind
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      utl::error FLW 185 "electrical_eco: no net $name in the database"
    }
    if { $kind eq "clock" } {
      set cell ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set cell [$iterm getInst]
        }
      }
      if { $cell eq "" || ![string match sg13g2_buf_* [[$cell getMaster] getName]] } {
        puts "electrical_eco: round $round, clock net $name is not driven by a buffer, left"
        continue
      }
      set input [[$cell findITerm A] getNet]
      # Sinks, and the dummy loads of the tree builder (cells whose output drives nothing), which move along.
      set sinks {}
      set dummies {}
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set dummy 1
        foreach other [[$iterm getInst] getITerms] {
          if { [$other isOutputSignal] && [$other getNet] ne "NULL" } {
            set dummy 0
          }
        }
        if { $dummy } {
          lappend dummies [$iterm getInst]
        } else {
          lappend sinks $iterm
        }
      }
      if { [llength $sinks] == 0 } {
        utl::error FLW 192 "electrical_eco: clock net $name has no sink but dummy loads"
      }
      set from [net_driver_point $input]
      set to [centre $sinks]
      set point [outside_blocks [list [expr { ([lindex $from 0] + [lindex $to 0]) / 2 }] \
                                      [expr { ([lindex $from 1] + [lindex $to 1]) / 2 }]]]
      lappend moves [list $cell $dummies $point [list $input $net]]
      continue
    }
    set driver [net_driver_point $net]
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { $kind eq "fanout" } {
      foreach group [split_loads $loads $group_size] {
        lappend buffers [list $name $group_buffer [outside_blocks [centre $group]] $group]
      }
    } else {
      set far [lindex $driver 0]
      set far_point $driver
      foreach load $loads {
        if { [distance [iterm_point $load] $driver] > [distance $far_point $driver] } {
          set far_point [iterm_point $load]
        }
      }
      set mid [list [expr { ([lindex $driver 0] + [lindex $far_point 0]) / 2 }] \
                    [expr { ([lindex $driver 1] + [lindex $far_point 1]) / 2 }]]
      set taken {}
      foreach load $loads {
        if { [distance [iterm_point $load] $mid] < [distance [iterm_point $load] $driver] } {
          lappend taken $load
        }
      }
      if { [llength $taken] == 0 } {
        utl::error FLW 186 "electrical_eco: no load of $name nearer its midpoint than its driver"
      }
      lappend buffers [list $name $wire_buffer [outside_blocks $mid] $taken]
    }
  }
  # PLACEMENT
  # Every filler comes out, and each new or moved cell goes into the nearest gap between the placed cells that
  # holds it, on the site grid of its row: the placed cells stay where they are, since their wires are routed. The
  # first version freed fillers in a box and left the new cells to the legaliser, which failed where seven
  # buffers met in one place (DPL-0036), as the fillers' gaps are a site or two wide. The fillers go back at the end.
  remove_fillers
  global_route -start_incremental -allow_congestion
  set occupied [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE" } {
      continue
    }
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
  # The placement blockages (the band under each lane's pins, the strip over the SRAMs, the channels) are taken too.
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if { [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin] } {
        dict lappend occupied [$row_box yMin] [list [$box xMin] [$box xMax]]
      }
    }
  }
  set moved_count 0
  foreach move $moves {
    lassign $move cell dummies point nets
    foreach inst [concat [list $cell] $dummies] {
      set box [$inst getBBox]
      # The cell's own place is free once it moves.
      set spans {}
      foreach span [dict get $occupied [$box yMin]] {
        if { $span ne [list [$box xMin] [$box xMax]] } {
          lappend spans $span
        }
      }
      dict set occupied [$box yMin] $spans
      lassign [find_site $point [[$inst getMaster] getWidth]] x y orient
      $inst setPlacementStatus PLACED
      $inst setOrient $orient
      $inst setLocation $x $y
      incr moved_count
    }
    foreach net $nets {
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts [format "electrical_eco: round %d, %s moved with %d dummy loads to (%.1f, %.1f) um" $round [$cell getName] \
      [llength $dummies] [expr { double([lindex [$cell getLocation] 0]) / $dbu }] \
      [expr { double([lindex [$cell getLocation] 1]) / $dbu }]]
  }
  set k 0
  foreach buffer $buffers {
    lassign $buffer name cell point loads
    incr k
    set pins {}
    foreach load $loads {
      set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      if { [llength $pin] != 1 } {
        utl::error FLW 188 "electrical_eco: [llength $pin] pins for [[$load getInst] getName]/[[$load getMTerm] getName]"
      }
      lappend pins $pin
    }
    set sta_net [get_nets $name]
    if { [llength $sta_net] != 1 } {
      utl::error FLW 189 "electrical_eco: [llength $sta_net] nets named $name"
    }
    set buffer_name electrical_eco_${round}_$k
    lassign [find_site $point [[[ord::get_db] findMaster $cell] getWidth]] x y orient
    insert_buffer -buffer_cell $cell -net $sta_net -load_pins $pins \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    # insert_buffer adds a number to the name it is given; the new cell is the driver of the loads' new net.
    set inst ""
    foreach iterm [[[lindex $loads 0] getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set inst [$iterm getInst]
      }
    }
    if { $inst eq "" || [[$inst getMaster] getName] ne $cell || ![string match ${buffer_name}* [$inst getName]] } {
      utl::error FLW 193 "electrical_eco: no new $cell $buffer_name drives [[[lindex $loads 0] getInst] getName]"
    }
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
    puts [format "electrical_eco: round %d, %s %s on %s at (%.1f, %.1f) um, wanted at (%.0f, %.0f), takes %d loads" \
      $round [$inst getName] $cell $name [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] \
      [expr { double([lindex $point 0]) / $dbu }] [expr { double([lindex $point 1]) / $dbu }] [llength $loads]]
  }
  check_placement -verbose
  global_route -end_incremental -allow_congestion
  set report $::env(ECO_DIR)/electrical_eco_$round.rpt
  detailed_route -output_drc $report -droute_end_iter $::env(ECO_ITERATIONS) -verbose 1
  # The nets that the router left shorted with a block are routed again in boxes (box_reroute.tcl), then, with
  # guides drawn around their new wires, for the stage's iterations again (blocked_nets).
  set names [blocked_nets $report]
  if { [llength $names] > 0 } {
    box_reroute $names
    detailed_route -output_drc $::env(ECO_DIR)/electrical_eco_${round}_box.rpt -droute_end_iter $box_iterations \
      -verbose 1
    box_tighten $names
    set report $::env(ECO_DIR)/electrical_eco_${round}_tight.rpt
    detailed_route -output_drc $report -droute_end_iter $::env(ECO_ITERATIONS) -verbose 1
  }
  # The antenna repair's diodes need free sites, which the fillers, still out, leave them (with the fillers in,
  # TR18's first routing ECO round stopped there, DPL-0036).
  set diodes [repair_antennas -allow_congestion]
  filler_placement $::env(FILL_CELLS)
  if { $diodes } {
    detailed_route -output_drc $::env(ECO_DIR)/electrical_eco_${round}_antenna.rpt \
      -droute_end_iter $::env(ECO_ITERATIONS) -verbose 1
  }
  puts "electrical_eco: round $round, [llength $buffers] buffers added, [llength $moves] clock buffers moved"
  write_db $::env(ECO_OUTPUT)
} else {
  utl::error FLW 187 "electrical_eco: ECO_STEP is '$::env(ECO_STEP)', neither measure nor apply"
}
