# ROUTING ECO ON THE ROUTED TOP
# Detailed routing ends on a plateau of violations where global routing left overflow, among them wires forced
# over a lane's edge (TR11: 250 after 20 iterations, TR13: 65 to 120 from the thirteenth iteration on). Each round
# destroys the wires of every signal net that the last violation report names, routes those nets again globally
# with the overflow allowed, so that they take new guides around the wiring now in place, and then in detail. On
# TR11's routed database the first round of ten iterations took 250 violations to 106, and a second round from
# there ended at 244. The rounds therefore stop at the first one that does not lower the count, and the database of
# the best round is written.
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_INPUT)
source $::env(TOP_FLOW_DIR)/fastroute.tcl
set block [ord::get_db_block]

proc violation_nets { report } {
  set names {}
  set count 0
  set file [open $report]
  while { [gets $file line] >= 0 } {
    if { [string match "violation type:*" $line] } {
      incr count
    }
    if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      foreach source $sources {
        if { [regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS} } {
          dict set names $name 1
        }
      }
    }
  }
  close $file
  return [list $count [dict keys $names]]
}

set report $::env(ECO_REPORT)
lassign [violation_nets $report] best names
puts "route_eco: $best violations on [llength $names] nets after detailed routing"
write_db $::env(ECO_OUTPUT)
for { set round 1 } { $round <= $::env(ECO_ROUNDS) && $best > 0 } { incr round } {
  lassign [violation_nets $report] count names

  # RIP UP
  # The report writes bus bits plainly, the database with escaped brackets.
  global_route -start_incremental -allow_congestion
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if { $net eq "NULL" } {
      utl::error FLW 160 "route_eco: the report names net $name, which the database does not hold"
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }

  # REROUTE
  global_route -end_incremental -allow_congestion
  set report $::env(ECO_DIR)/route_eco_$round.rpt
  detailed_route -output_drc $report -droute_end_iter $::env(ECO_ITERATIONS) -verbose 1

  # ANTENNAS
  # Rerouted nets can break the antenna rules again. The repair's diodes need free sites, so the fillers come out
  # around it and go back after it: with the fillers in, TR18's first round stopped there (DPL-0036).
  remove_fillers
  set diodes [repair_antennas -allow_congestion]
  filler_placement $::env(FILL_CELLS)
  if { $diodes } {
    set report $::env(ECO_DIR)/route_eco_${round}_antenna.rpt
    detailed_route -output_drc $report -droute_end_iter $::env(ECO_ITERATIONS) -verbose 1
  }
  lassign [violation_nets $report] count names
  puts "route_eco: round $round, $destroyed nets rerouted, $count violations"
  if { $count >= $best } {
    break
  }
  set best $count
  write_db $::env(ECO_OUTPUT)
}
puts "route_eco: $best violations in the database written"
