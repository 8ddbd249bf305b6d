source [file dirname [info script]]/setup.tcl

read_db $build_dir/grt.odb

# ANTENNAS
# One round on the global routes, with the remaining overflow allowed, because each round reroutes the changed nets
# and a first run of five rounds stopped on congestion (GRT-0232) after 20 minutes.
repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20 -allow_congestion
check_placement -verbose

# DETAILED ROUTING
# The router stops after 16 iterations. The first full run had 4 violations left at iteration 14, shorts to the
# grid's via stacks on Metal4, and each later iteration took about 10 minutes without removing them.
set route_args [list -output_drc $build_dir/reports/route_drc.rpt -output_maze $build_dir/reports/maze.log \
  -drc_report_iter_step 5 -droute_end_iter 16 -verbose 1]
file delete -force $build_dir/reports/route_drc.rpt
detailed_route {*}$route_args

# REPAIR OF THE LAST VIOLATIONS
# The wires of every net named in a remaining violation are taken up and routed again, up to three rounds.
proc violation_nets { report } {
  set names {}
  if { ![file exists $report] } {
    return $names
  }
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      foreach source [split [string trim $sources]] {
        if { [regexp {^net:(.+)$} $source -> name] && $name ne "VDD" && $name ne "VSS" } {
          lappend names $name
        }
      }
    }
  }
  close $handle
  return [lsort -unique $names]
}

set block [ord::get_db_block]
for { set round 1 } { $round <= 3 } { incr round } {
  set names [violation_nets $build_dir/reports/route_drc.rpt]
  if { [llength $names] == 0 } {
    break
  }
  puts "route repair $round: [llength $names] nets rerouted: $names"
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      error "route repair: no net $name in the database"
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
  file delete -force $build_dir/reports/route_drc.rpt
  detailed_route {*}$route_args
}

# What the routed wires still break gets diodes and another routing pass, up to three rounds. In R11 one round
# left scan_en_buffered4886 at a ratio of 355 against 200.
for { set round 1 } { $round <= 3 && [check_antennas] } { incr round } {
  puts "antenna repair $round"
  repair_antennas sg13g2_antennanp -ratio_margin 20
  detailed_route {*}$route_args
}
check_antennas -report_file $build_dir/reports/route_antennas.rpt

# FILL
# Fill cells without decap, whose Metal1 breaks the kit's M1.b spacing
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
report_design_area

write_db $build_dir/routed.odb
