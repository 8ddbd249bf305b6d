# Traces every scan chain of a stitched database from scan_in to scan_out and holds it to the plan's scan targets.
# CHAIN_ODB names the database and CHAIN_COUNT the chains expected. A chain that enters a hardened block goes on
# from the block's scan_out of the same index, and BLOCK_COUNT is the number of blocks each chain must pass.

set chain_odb $::env(CHAIN_ODB)
set chain_count [expr {[info exists ::env(CHAIN_COUNT)] ? $::env(CHAIN_COUNT) : 8}]
set block_count [expr {[info exists ::env(BLOCK_COUNT)] ? $::env(BLOCK_COUNT) : 0}]
set balance_tolerance 0.10

set failures {}
proc check {ok message} {
  global failures
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    lappend failures $message
  }
}

if {![file exists $chain_odb]} {
  puts "FAIL  no database at $chain_odb"
  exit 1
}
read_db $chain_odb
set block [ord::get_db_block]

# CELL ROLES
proc is_scan_flop {inst} {
  expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}
}
proc is_lockup {inst} {
  string match sg13g2_dllrq_* [[$inst getMaster] getName]
}
proc is_repeater {inst} {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

# CLOCK TREE OF A REGISTER
# Back from the clock pin through buffers, inverters and clock gates to a port.
proc clock_port {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    set next "NULL"
    foreach name {CLK A} {
      set iterm [$driver findITerm $name]
      if {$iterm ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  return "none"
}

# NEXT LINK
# The chain leaves a net at a scan input, a lockup latch, the test-mode gate at the chain's end or the port, through
# any repeaters that repair put on the net.
proc next_links {net} {
  set links {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend links [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [is_scan_flop $inst]} {
        lappend links [list flop $inst]
      } elseif {$pin eq "D" && [is_lockup $inst]} {
        lappend links [list latch $inst]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
        lappend links [list block [list $inst $index]]
      } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
        lappend links [list gate $inst]
      } elseif {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return $links
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] in {Q X}} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# TRACE
set all_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr all_flops
  }
}
set seen [dict create]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    check 0 "chain $chain: scan_in\[$chain\] is missing or open"
    lappend lengths 0
    continue
  }
  set net [$start getNet]
  set flops 0
  set latches 0
  set blocks 0
  set hops 0
  set unlatched_hops 0
  set tree ""
  set last_kind start
  set kinds {}
  set end ""
  set steps 0
  while {$steps < 100000} {
    incr steps
    set links [next_links $net]
    if {[llength $links] != 1} {
      set end "a fork or an open end on net [$net getName] after $flops flops, [llength $links] links"
      break
    }
    lassign [lindex $links 0] kind target
    if {$kind eq "port"} {
      set end $target
      break
    }
    if {$kind eq "block"} {
      lassign $target inst index
      incr blocks
      set tree ""
      set last_kind block
      lappend kinds block
      set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      if {$net eq "NULL"} {
        set end "an open scan_out\[$index\] of [$inst getName]"
        break
      }
      continue
    }
    if {$kind eq "flop"} {
      if {[dict exists $seen [$target getName]]} {
        set end "a loop at [$target getName]"
        break
      }
      dict set seen [$target getName] $chain
      set flop_tree [clock_port $target CLK]
      if {$tree ne "" && $flop_tree ne $tree} {
        incr hops
        if {$last_kind ne "latch"} {
          incr unlatched_hops
        }
      }
      set tree $flop_tree
      incr flops
    } elseif {$kind eq "latch"} {
      incr latches
    }
    set last_kind $kind
    lappend kinds $kind
    set net [output_net $target]
    if {$net eq "NULL"} {
      set end "an open output at [$target getName]"
      break
    }
  }
  lappend lengths $flops
  check [expr {$end eq "scan_out\[$chain\]"}] \
    "chain $chain: $flops flops, $latches lockup latches, $blocks hardened blocks, ends at $end"
  check [expr {$unlatched_hops == 0}] "chain $chain: $hops hops between clock trees, $unlatched_hops without a lockup latch"
  check [expr {$blocks == $block_count}] "chain $chain: passes $blocks hardened blocks, $block_count expected"
  set tail [lsearch -all -inline -not $kinds gate]
  check [expr {[lindex $tail end] in {latch block}}] "chain $chain: its last bit leaves through a lockup latch"
}

# COMPLETENESS AND BALANCE
check [expr {[dict size $seen] == $all_flops}] "chains hold [dict size $seen] of $all_flops scan flops"
set total [tcl::mathop::+ {*}$lengths]
set mean [expr {double($total) / $chain_count}]
set worst 0.0
foreach length $lengths {
  set worst [expr {max($worst, abs($length - $mean) / max($mean, 1.0))}]
}
check [expr {$worst <= $balance_tolerance}] [format "chain lengths %s, largest departure from the mean %.1f%%" \
  [join $lengths /] [expr {100 * $worst}]]

if {[llength $failures]} {
  puts "check_chains: [llength $failures] targets missed"
  exit 1
}
puts "check_chains: every target met"
