# LANE CLOCK BALANCE ON THE ROUTED TOP
# The four lanes are alike, so their registers arrive together only if the top's tree brings core_clk to the four
# lanes' clock pins at one time. The tree builder balances them on placement estimates, and in TR17 these gave
# 2.221, 2.148, 2.351 and 2.308 ns at slow after the tree, while the sign-off extraction of the routed database read
# 1.899, 2.186, 2.508 and 2.403 ns: lane 0 is fed over 1.2 mm from a leaf buffer beside lane 1 (x = 1,754 um),
# whose placement estimate (the average wire of flow/rc.tcl, vias included) overstates a long upper-layer wire, and
# lane 2 sits behind six delay buffers. That 0.61 ns spread is most of the flat core_clk skew of 1.103 ns and of the
# lane SRAM offsets of -0.28 to +0.23 ns (doc/clock_schedule.rst).
#
# Each round has two sessions (lane_clock_eco.sh). The first (ECO_STEP = measure) extracts the routed database as
# sign-off does (OpenRCX with the kit's rules, the cut resistances of flow/rc.tcl, capacitance scaled by 1.12 for
# slow), times the lanes' core_clk pins at slow and writes the plan: a number of clock buffers for every lane that
# arrives more than half a buffer before the latest. The second (ECO_STEP = apply) reads the database again, puts
# each chain ahead of its lane's pin, beside the pin, and routes the changed nets again. The extraction rewrites the
# wires' encoding, and a detailed route in the same session then stopped on wires that it could not read
# (DRT-1010), hence the two sessions. Only buffers are added: the latest lane sets the target, so the insertion
# delay grows by nothing.
#
# Inputs (environment): ECO_STEP, ECO_INPUT, ECO_OUTPUT (apply), ECO_PLAN, ECO_ROUND, ECO_DIR, ECO_LIBS (slow
# Liberty), ECO_SDC, ECO_RULES, ECO_ITERATIONS, FILL_CELLS, TOP_FLOW_DIR.
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_INPUT)
source $::env(TOP_FLOW_DIR)/fastroute.tcl
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# A small buffer, since the band under the lanes' pins has no room for a row of sg13g2_buf_16 (12 um) without
# moving its cells, and the lane pin is its only load. One buffer a lane a round: on TR17's database the first
# sg13g2_buf_4 ahead of a lane pin added 0.24 to 0.27 ns at slow, and 0.61 ns where it took the slow edge of lane 0's
# 1.2 mm wire, and each further one 0.12 to 0.14 ns. A lane gets its first buffer while it is at least 0.25 ns early,
# and another while it is early by more than 0.6 of what its last buffer gave. Only buffers are added, so a lane
# pushed past the latest would move the target and the insertion delay with it; these thresholds keep that to the
# first buffer's spread. The first threshold was 0.30 ns up to TR20, where lane 3 was 0.292 ns early and got none;
# with 0.25 (TR20l, a trial on TR20's database) its buffer added 0.288 ns, the pins read 2.177, 2.313, 2.390 and
# 2.386 ns, and flat shift-mode hold inside lane 3 went from -0.162 to +0.024 ns at slow and from -0.144 to -0.068 ns
# at fast, so 0.25 is the default since.
set buffer_cell sg13g2_buf_4
set first_threshold 0.25e-9
# ECO_FIRST_THRESHOLD (ns) sets the first buffer's threshold instead (TOP_LANE_CLOCK_FIRST in top.mk).
if { [info exists ::env(ECO_FIRST_THRESHOLD)] && $::env(ECO_FIRST_THRESHOLD) ne "" } {
  set first_threshold [expr { $::env(ECO_FIRST_THRESHOLD) * 1e-9 }]
}
set next_fraction 0.6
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
    utl::error FLW 170 "lane_clock_eco: $raw has no capacitance unit line of 1 PF to scale"
  }
  read_spef $slow
}

proc lane_pin_arrivals { } {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach inst [get_cells -filter "ref_name == demod_lane"] {
    set pin [get_full_name $inst]/core_clk
    set times [pin_arrival $pin core_clk]
    if { [llength $times] != 2 } {
      utl::error FLW 171 "lane_clock_eco: core_clk has no arrival at $pin"
    }
    dict set arrivals [get_full_name $inst] [lindex $times 1]
  }
  if { [dict size $arrivals] != 4 } {
    utl::error FLW 172 "lane_clock_eco: [dict size $arrivals] lanes found, not 4"
  }
  return $arrivals
}

set round $::env(ECO_ROUND)
if { $::env(ECO_STEP) eq "measure" } {
  extract_slow round_$round
  source $::env(TOP_FLOW_DIR)/report_clocks.tcl
  set arrivals [lane_pin_arrivals]
  set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  # The last round's arrivals and buffers give the delay of each lane's last buffer.
  set steps [dict create]
  set last $::env(ECO_DIR)/arrivals_[expr { $round - 1 }].txt
  if { [file exists $last] } {
    set file [open $last]
    while { [gets $file line] >= 0 } {
      lassign $line lane before count
      if { $count > 0 && [dict exists $arrivals $lane] } {
        dict set steps $lane [expr { ([dict get $arrivals $lane] - $before) / $count }]
      }
    }
    close $file
  }
  set plan [open $::env(ECO_PLAN) w]
  set record [open $::env(ECO_DIR)/arrivals_$round.txt w]
  dict for {lane time} $arrivals {
    set short [expr { $target - $time }]
    if { [dict exists $steps $lane] } {
      set count [expr { $short > $next_fraction * [dict get $steps $lane] ? 1 : 0 }]
    } else {
      set count [expr { $short >= $first_threshold ? 1 : 0 }]
    }
    puts [format "lane_clock_eco: round %d, %s/core_clk at %.3f ns, %.3f ns before the latest, %d buffers" $round \
      $lane [expr { $time * 1e9 }] [expr { $short * 1e9 }] $count]
    puts $record "$lane $time $count"
    if { $count > 0 } {
      puts $plan "$lane $count"
    }
  }
  close $record
  close $plan
} elseif { $::env(ECO_STEP) eq "apply" } {
  set plan [dict create]
  set file [open $::env(ECO_PLAN)]
  while { [gets $file line] >= 0 } {
    if { [llength $line] != 2 } {
      utl::error FLW 173 "lane_clock_eco: unreadable plan line '$line' in $::env(ECO_PLAN)"
    }
    dict set plan {*}$line
  }
  close $file
  set added 0
  # BUFFERS
  # The fillers come out in a box around each pin, the buffers go beside the pin under the lane's south edge, and
  # only they are legalised.
  global_route -start_incremental -allow_congestion
  set removed 0
  dict for {lane count} $plan {
    set box [[$block findITerm $lane/core_clk] getBBox]
    set x0 [expr { [$box xMin] - 300 * $dbu }]
    set x1 [expr { [$box xMax] + 300 * $dbu }]
    set y0 [expr { [$box yMin] - 100 * $dbu }]
    set y1 [$box yMin]
    foreach inst [$block getInsts] {
      if { [string match sg13g2_fill_* [[$inst getMaster] getName]] } {
        lassign [$inst getLocation] x y
        if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
          odb::dbInst_destroy $inst
          incr removed
        }
      }
    }
  }
  puts "lane_clock_eco: round $round, $removed fillers taken out"
  set placed {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      lappend placed $inst
      $inst setPlacementStatus LOCKED
    }
  }
  dict for {lane count} $plan {
    set iterm [$block findITerm $lane/core_clk]
    set box [$iterm getBBox]
    set x [expr { double([$box xMin] + [$box xMax]) / 2 / $dbu }]
    set y [expr { double([[[$block findInst $lane] getBBox] yMin]) / $dbu - 6.0 }]
    for { set k 1 } { $k <= $count } { incr k } {
      set net [[$iterm getNet] getName]
      set name lane_clock_[string map {u_ {}} $lane]_${round}_$k
      insert_buffer -buffer_cell $buffer_cell -net [get_nets $net] -load_pins [get_pins $lane/core_clk] \
        -location [list [expr { $x + 4.0 * ($k % 2 ? -$k : $k) / 2 }] $y] -buffer_name $name -net_name ${name}_net
      incr added
    }
  }
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $::env(ECO_DIR)/lane_clock_eco_$round.rpt -droute_end_iter $::env(ECO_ITERATIONS) \
    -verbose 1
  if { [repair_antennas -allow_congestion] } {
    detailed_route -output_drc $::env(ECO_DIR)/lane_clock_eco_${round}_antenna.rpt \
      -droute_end_iter $::env(ECO_ITERATIONS) -verbose 1
  }
  # The fillers go back in last, as in the flow, since the antenna repair needs free sites for its diodes (with
  # the fillers back before it, it failed to place them, DPL-0036).
  filler_placement $::env(FILL_CELLS)
  puts "lane_clock_eco: round $round, $added buffers added"
  write_db $::env(ECO_OUTPUT)
} else {
  utl::error FLW 174 "lane_clock_eco: ECO_STEP is '$::env(ECO_STEP)', neither measure nor apply"
}
