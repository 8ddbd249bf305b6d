# CLOCK GATE TAPS
# The tree builder hangs each clock gate on a leaf of the root tree and then
# builds the gate's own tree, so the registers behind a gate arrive later than
# the others by the gate and its tree (up to 2.3 ns at slow). Each gate's
# clock pin moves up the root tree to the branch whose arrival, plus the
# gate's own delay, comes nearest the mean arrival at the ungated registers.
# A branch takes the gate only while it drives fewer than eight loads.
proc tap_arrival { pin_name } {
  set pin [sta::get_port_pin_error pin $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set found {}
  dict for {clock corners} $times {
    if { [dict exists $corners slow] } {
      set found [dict get $corners slow]
    }
  }
  return $found
}

proc tap_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Register clock pins behind a gate, through the buffers of its own tree.
proc gated_registers { net } {
  set pins {}
  if { $net == "NULL" } {
    return $pins
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_buf_} $master] } {
      set pins [concat $pins [gated_registers [[$inst findITerm X] getNet]]]
    } elseif { [[$inst getMaster] isSequential] } {
      lappend pins "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_slgcp* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}

# Mean arrival at the registers that no gate drives.
set gated_names {}
set gate_loads [dict create]
foreach gate $gates {
  set loads [gated_registers [[$gate findITerm GCLK] getNet]]
  dict set gate_loads [$gate getName] $loads
  set gated_names [concat $gated_names $loads]
}
set gated_lookup [dict create]
foreach name $gated_names {
  dict set gated_lookup $name 1
}
set root_times {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  if { $clock != "core_clk" } {
    continue
  }
  dict for {pin corners} $pins {
    if { ![dict exists $gated_lookup [get_full_name $pin]] && [dict exists $corners slow] } {
      lappend root_times [dict get $corners slow]
    }
  }
}
set root_mean [expr { [tcl::mathop::+ {*}$root_times] / [llength $root_times] }]
puts [format "gate taps: %d ungated core_clk registers, mean %.3f ns at slow" [llength $root_times] [expr { $root_mean * 1e9 }]]

foreach gate $gates {
  set loads [dict get $gate_loads [$gate getName]]
  if { [llength $loads] == 0 } {
    continue
  }
  set gate_in [tap_arrival "[$gate getName]/CLK"]
  if { $gate_in == {} } {
    continue
  }
  set times [lmap name $loads { tap_arrival $name }]
  set gated_mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  set target [expr { $root_mean - ($gated_mean - $gate_in) }]

  # Walk up from the gate's leaf net while the branch above is no earlier than
  # the target and has room for one more load.
  set net [[$gate findITerm CLK] getNet]
  if { $net == "NULL" } {
    continue
  }
  set best $net
  set best_arrival $gate_in
  while { 1 } {
    set driver [tap_driver $net]
    if { $driver == "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set upper [tap_driver $net]
    if { $upper == "NULL" } {
      break
    }
    set arrival [tap_arrival "[[$upper getInst] getName]/[[$upper getMTerm] getName]"]
    if { $arrival == {} || [llength [$net getITerms]] > 8 } {
      break
    }
    if { abs($arrival - $target) < abs($best_arrival - $target) } {
      set best $net
      set best_arrival $arrival
    }
    if { $arrival < $target } {
      break
    }
  }
  set old_net [[$gate findITerm CLK] getNet]
  if { $best != $old_net } {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $best
    set old_driver [tap_driver $old_net]
    if { [llength [$old_net getITerms]] == 1 && $old_driver != "NULL" } {
      set buffer [$old_driver getInst]
      [$buffer findITerm A] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $old_net
    }
  }
  puts [format "gate taps: %-44s registers %.3f ns, clock pin %.3f ns, moved to %s (%.3f ns)" [$gate getName] \
    [expr { $gated_mean * 1e9 }] [expr { $gate_in * 1e9 }] [$best getName] [expr { $best_arrival * 1e9 }]]
}
