# REROUTE IN A BOX
# Sourced by the ECO stages. A routed net that the detailed router could not route legally keeps its global route
# guides when its wires are destroyed, and the router then takes the same way again: in TR17 and TR18 a net of the
# west window copy (net6970) was guided by the global router, which runs with the overflow allowed, up the channel
# between lanes 0 and 1 and across lane 1's obstruction, and every routing ECO round left the same shorts with
# lane 1 there. The incremental global router does not route such a net again, since its pins did not change.
# Here the net's wires and guides are replaced by one guide on each of Metal2 to Metal5 that spans the bounding box
# of its pins and a global routing cell around it, so that the detailed router finds its own way around the
# obstructions. On TR18's routed database with the lane clock balance (a trial), net6970 routed so in two
# iterations with no violation left, where the rounds of route_eco.tcl had left 8.
#
# The detailed router's guide-tile iterations (the fourth, numbered 3, and later ones) take a box as one region:
# on TR18's routing ECO database with three nets in boxes, the router reached 5 violations in its first three
# iterations and its fourth then ran for over 25 minutes on two threads, and was stopped. Every detailed route
# after a box reroute therefore ends at iteration ECO_BOX_ITERATIONS (box_iterations, -droute_end_iter), at most 2.
#
# A box stays a net's guide in the database, and any later detailed route that reaches its guide-tile iterations
# with a violation near the net would meet the same wait; so once routed, each boxed net's guides are drawn anew
# around its wires (box_tighten), half a global routing cell around each segment and via, on its layer and the
# layers beside it, and the callers route on from there with their usual iterations. On TR18's routing ECO
# database (a trial), the five shorts that the boxes had left went in the fourth iteration with tight guides.
#
# box_reroute_nets REPORT: the signal nets that a detailed router report names.
# box_reroute NETS: new guides for each, its wires destroyed; the caller then runs detailed_route.
# box_tighten NETS: guides around each routed net's wires.

set box_iterations $::env(ECO_BOX_ITERATIONS)
if { ![string is integer -strict $box_iterations] || $box_iterations < 1 || $box_iterations > 2 } {
  utl::error FLW 198 "box_reroute: ECO_BOX_ITERATIONS is '$box_iterations', not 1 or 2"
}

proc box_reroute_nets { report } {
  set names {}
  set file [open $report]
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      foreach source $sources {
        if { [regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS} } {
          dict set names $name 1
        }
      }
    }
  }
  close $file
  return [dict keys $names]
}

proc box_reroute { names } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  # One global routing cell, read from the grid the global router left in the database.
  set grid [$block getGCellGrid]
  if { $grid eq "NULL" } {
    utl::error FLW 197 "box_reroute: the database holds no global routing grid"
  }
  set xs [$grid getGridX]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr { [lindex $xs 1] - [lindex $xs 0] }]
  set die [$block getDieArea]
  set count 0
  foreach name $names {
    set net [box_net $name]
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
    if { [llength $boxes] < 2 } {
      utl::error FLW 196 "box_reroute: net $name has [llength $boxes] pins"
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set x0 [expr { max([$die xMin], $x0 - $margin) }]
    set y0 [expr { max([$die yMin], $y0 - $margin) }]
    set x1 [expr { min([$die xMax], $x1 + $margin) }]
    set y1 [expr { min([$die yMax], $y1 + $margin) }]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
      set tech_layer [$tech findLayer $layer]
      odb::dbGuide_create $net $tech_layer $tech_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
    puts [format "box_reroute: %s in a box from (%.1f, %.1f) to (%.1f, %.1f) um" $name [expr { double($x0) / $dbu }] \
      [expr { double($y0) / $dbu }] [expr { double($x1) / $dbu }] [expr { double($y1) / $dbu }]]
    incr count
  }
  return $count
}

proc box_net { name } {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if { $net eq "NULL" } {
    utl::error FLW 199 "box_reroute: no net $name in the database"
  }
  return $net
}

proc box_tighten { names } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set xs [[$block getGCellGrid] getGridX]
  set half [expr { ([lindex $xs 1] - [lindex $xs 0]) / 2 }]
  set routing {}
  foreach layer [$tech getLayers] {
    if { [$layer getType] eq "ROUTING" } {
      lappend routing $layer
    }
  }
  foreach name $names {
    set net [box_net $name]
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      utl::error FLW 200 "box_reroute: net $name has no wire to draw guides around"
    }
    # Segments and vias as boxes with the index of their routing layer.
    set boxes {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last {}
    set steps 0
    while { 1 } {
      set op [$decoder next]
      if { [incr steps] > 1000000 } {
        utl::error FLW 201 "box_reroute: the wire of $name does not end"
      }
      if { $op == $::odb::dbWireDecoder_END_DECODE } {
        break
      }
      if { $op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION ||
           $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE } {
        set layer [$decoder getLayer]
        set last {}
      } elseif { $op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT } {
        set point [lrange [$decoder getPoint] 0 1]
        if { [llength $last] == 2 } {
          lappend boxes [list $layer [lindex $last 0] [lindex $last 1] [lindex $point 0] [lindex $point 1]]
        } else {
          lappend boxes [list $layer {*}$point {*}$point]
        }
        set last $point
      } elseif { $op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA } {
        if { $op == $::odb::dbWireDecoder_VIA } {
          set via [$decoder getVia]
          set bottom [$via getBottomLayer]
          set top [$via getTopLayer]
        } else {
          set via [$decoder getTechVia]
          set bottom [$via getBottomLayer]
          set top [$via getTopLayer]
        }
        if { [llength $last] == 2 } {
          lappend boxes [list $bottom {*}$last {*}$last]
          lappend boxes [list $top {*}$last {*}$last]
        }
        # The path goes on in the layer the via leads to.
        set layer [expr { $layer eq $bottom ? $top : $bottom }]
      }
    }
    if { [llength $boxes] == 0 } {
      utl::error FLW 202 "box_reroute: the wire of $name holds no segment"
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    set count 0
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      set index [lsearch -exact $routing $layer]
      if { $index < 0 } {
        continue
      }
      set rect [odb::new_Rect [expr { min($x0, $x1) - $half }] [expr { min($y0, $y1) - $half }] \
                              [expr { max($x0, $x1) + $half }] [expr { max($y0, $y1) + $half }]]
      foreach k [list [expr { $index - 1 }] $index [expr { $index + 1 }]] {
        if { $k >= 1 && $k < [llength $routing] && [[lindex $routing $k] getName] ne "TopMetal2" } {
          set guide_layer [lindex $routing $k]
          odb::dbGuide_create $net $guide_layer $guide_layer $rect 0
          incr count
        }
      }
    }
    puts "box_reroute: $name guided again by $count boxes around its wires"
  }
}
