source [file dirname [info script]]/setup.tcl

read_db $build_dir/placed.odb
read_sdc $func_sdc
source $project_dir/flow/rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

# CLOCK TREES
# A scan flop belongs to the port that clocks it, through the clock gates.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  error "no clock port reaches net [$net getName]"
}

proc output_net {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin_name"]
    $iterm connect $net
  }
  return $net
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
    lappend flops $inst
  }
}

# SYNCHRONISER PAIRS
# The first stage of a synchroniser is followed in its chain by its own second stage, so that it feeds no other
# flop, and no chain ends on it.
set second_stage [dict create]
foreach inst $flops {
  if {![string match "*_sync.meta*" [$inst getName]]} {
    continue
  }
  set follower ""
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
      set follower [$iterm getInst]
    }
  }
  if {$follower eq ""} {
    error "synchroniser stage [$inst getName] feeds no second stage"
  }
  dict set second_stage $inst $follower
}
set followers [dict values $second_stage]

# SCAN UNITS
# A unit is a flop, or a synchroniser's two stages, at the place of its first flop.
set units {}
foreach inst $flops {
  if {$inst in $followers} {
    continue
  }
  set members [list $inst]
  if {[dict exists $second_stage $inst]} {
    lappend members [dict get $second_stage $inst]
  }
  lassign [location $inst] x y
  lappend units [dict create x $x y $y members $members tree [clock_port [[$inst findITerm CLK] getNet]]]
}
set core_units [lsort -integer -command {apply {{a b} {expr {[dict get $a x] - [dict get $b x]}}}} \
  [lmap unit $units {expr {[dict get $unit tree] eq "core_clk" ? $unit : [continue]}}]]
set ring_units [lmap unit $units {expr {[dict get $unit tree] eq "ring_clk" ? $unit : [continue]}}]
set other_units [lmap unit $units {expr {[dict get $unit tree] ni {core_clk ring_clk} ? $unit : [continue]}}]
if {[llength $other_units]} {
  error "[llength $other_units] scan flops are on neither core_clk nor ring_clk"
}
puts "scan flops: [llength $flops], units on core_clk [llength $core_units], on ring_clk [llength $ring_units]"

proc flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [dict get $unit members]]
  }
  return $count
}

# CHAIN STRIPES
# The core flops are cut into eight upright stripes of nearly equal flop count, west to east. The ring_clk flops
# form one segment in the middle of the chain whose stripe holds their centre, and that stripe takes fewer core flops.
set total [llength $flops]
set ring_flops [flop_count $ring_units]
set ring_x 0
foreach unit $ring_units {
  set ring_x [expr {$ring_x + [dict get $unit x]}]
}
set ring_x [expr {$ring_x / max(1, [llength $ring_units])}]
set ring_rank 0
foreach unit $core_units {
  if {[dict get $unit x] < $ring_x} {
    incr ring_rank
  }
}
set ring_chain [expr {min($chain_count - 1, $ring_rank * $chain_count / [flop_count $core_units])}]

set quotas {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set share [expr {($total * ($chain + 1)) / $chain_count - ($total * $chain) / $chain_count}]
  if {$chain == $ring_chain} {
    set share [expr {$share - $ring_flops}]
  }
  lappend quotas $share
}

set stripes {}
set next 0
foreach quota [lrange $quotas 0 end-1] {
  set stripe {}
  while {[flop_count $stripe] < $quota} {
    lappend stripe [lindex $core_units $next]
    incr next
  }
  lappend stripes $stripe
}
lappend stripes [lrange $core_units $next end]

# CHAIN ORDER
# Each chain climbs the western half of its stripe and comes back down the eastern half, so that it starts and ends
# near the test pins on the south edge. The ring segment enters where the climb passes its centre.
proc by_y {direction units} {
  lsort -integer -$direction -command {apply {{a b} {expr {[dict get $a y] - [dict get $b y]}}}} $units
}

proc nearest_first {units x y} {
  set ordered {}
  while {[llength $units]} {
    set best 0
    set best_distance inf
    for {set i 0} {$i < [llength $units]} {incr i} {
      set unit [lindex $units $i]
      set distance [expr {abs([dict get $unit x] - $x) + abs([dict get $unit y] - $y)}]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set unit [lindex $units $best]
    lappend ordered $unit
    set units [lreplace $units $best $best]
    set x [dict get $unit x]
    set y [dict get $unit y]
  }
  return $ordered
}

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set stripe [lindex $stripes $chain]
  set xs [lsort -integer [lmap unit $stripe {dict get $unit x}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west [by_y increasing [lmap unit $stripe {expr {[dict get $unit x] < $middle ? $unit : [continue]}}]]
  set east [by_y decreasing [lmap unit $stripe {expr {[dict get $unit x] >= $middle ? $unit : [continue]}}]]
  set order [concat $west $east]
  if {$chain == $ring_chain && [llength $ring_units]} {
    set ring_y 0
    foreach unit $ring_units {
      set ring_y [expr {$ring_y + [dict get $unit y]}]
    }
    set ring_y [expr {$ring_y / [llength $ring_units]}]
    set entry [llength $west]
    for {set i 0} {$i < [llength $west]} {incr i} {
      if {[dict get [lindex $west $i] y] > $ring_y} {
        set entry $i
        break
      }
    }
    set before [lindex $order [expr {max(0, $entry - 1)}]]
    set segment [nearest_first $ring_units [dict get $before x] [dict get $before y]]
    set order [concat [lrange $order 0 [expr {$entry - 1}]] $segment [lrange $order $entry end]]
  }
  lappend chains $order
}

# LOCKUP LATCHES
# A latch that opens while its clock is low holds the last bit of a segment for half a cycle. One sits at every hop
# between clock trees and at the end of every chain, where the top's chain takes over. It is clocked by the net that
# clocks the flop before it, so that it hangs on the same leaf of the tree.
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set latch_count 0
proc lockup_latch {chain data_net clock_net place} {
  global block latch_master tie_master latch_count
  set name scan_lockup_${chain}_$latch_count
  incr latch_count
  set latch [odb::dbInst_create $block $latch_master $name]
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  foreach inst [list $latch $tie] {
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
  set release [odb::dbNet_create $block ${name}_release]
  [$tie findITerm L_HI] connect $release
  [$latch findITerm RESET_B] connect $release
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect $clock_net
  set out [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $out
  return $out
}

# STITCHING
# Each SCD takes the bit before it, which replaces the placeholder of its own Q.
set gate_master [[ord::get_db] findMaster sg13g2_and2_2]
set test_mode [[$block findBTerm test_mode] getNet]
# The reports folder is made here, since this stage can run without the placed timing report before it.
file mkdir $build_dir/reports
set report [open $build_dir/reports/scan_chains.rpt w]
puts $report "chain  flops  latches  first  last"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set tree core_clk
  set previous ""
  set first_latch $latch_count
  set order {}
  foreach unit [lindex $chains $chain] {
    if {[dict get $unit tree] ne $tree} {
      set net [lockup_latch $chain $net [[$previous findITerm CLK] getNet] [$previous getLocation]]
      set tree [dict get $unit tree]
    }
    foreach inst [dict get $unit members] {
      set data [$inst findITerm SCD]
      $data disconnect
      $data connect $net
      set net [output_net $inst Q]
      set previous $inst
      lappend order [$inst getName]
    }
  }
  if {$tree ne "core_clk"} {
    error "chain $chain ends on $tree"
  }
  set net [lockup_latch $chain $net [[$previous findITerm CLK] getNet] [$previous getLocation]]

  # END OF CHAIN
  # test_mode gates the chain's last bit onto scan_out, and its tie cell from the RTL goes. The end latch opens at
  # the falling edge, which leaves scan_out about 1.4 ns short of the 4.0 ns output budget in functional mode, and
  # there test_mode is held low, so the port stays low as in the RTL.
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  $gate setLocation {*}[$previous getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode
  set net [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm X] connect $net
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi} && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $net

  puts $report [format "%5d  %5d  %7d  %s  %s" $chain [llength $order] [expr {$latch_count - $first_latch}] \
    [lindex $order 0] [lindex $order end]]
  set order_file [open $build_dir/reports/scan_chain_$chain.txt w]
  puts $order_file [join $order \n]
  close $order_file
}
close $report

# PORT BUFFERS
# Every switching port gets a buffer of its own beside the pin. scan_en and test_mode are still under case analysis
# here, so buffer_ports skips them.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

# SCAN ENABLE AND TEST MODE TREES
# Both are freed in the flow, so repair_design buffers their fanout and later repair sees the shift paths.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
foreach port {scan_en test_mode} {
  set bterm [$block findBTerm $port]
  set pin [$bterm getBBox]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell sg13g2_buf_8 \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered \
    -location [list [expr {double([$pin xMin]) / $dbu}] [expr {double([$pin yMax]) / $dbu + 2.0}]]
}

# SCAN OUTPUT BUFFERS
# Each scan_out port is driven by its test_mode gate, whose output is constant under the case analysis that
# buffer_ports saw, so it was skipped there. Each port gets its own buffer inside the core beside the pin.
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if { ![string match scan_out* [$bterm getName]] } {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr { min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + 2 * $dbu), [$core xMax] - 2 * $dbu) }]
  set y [expr { min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu) }]
  set index [regsub -all {[^0-9]} [$bterm getName] {}]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell sg13g2_buf_2 \
    -buffer_name scan_out_port_buffer_$index -net_name scan_out_buffered_$index \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}
estimate_parasitics -placement
repair_design

# PIN DIODES
# Buffering a port moved its pin diode behind the buffer; each goes back on its port's net, but for the clock
# ports' diodes, which stay off until the clock tree is built (diodes.tcl).
source [file dirname [info script]]/diodes.tcl
join_port_diodes 0

# LEGALISATION
detailed_placement
check_placement -verbose

write_db $build_dir/stitched.odb
