# SETUP ECO ON THE ROUTED TOP, BY RESIZING
# On the routed top the sign-off extraction finds setup misses that the flow's repair did not see on global routes:
# in TR17 most of the worst paths end in a small gate (sg13g2_nand3_1, sg13g2_a22oi_1, sg13g2_o21ai_1) that drives
# 70 to 200 fF of detailed wire at 1 to 2.7 ns of slew. This session reads the extraction of the routed database at
# slow and fast (written by an earlier session, since an extraction and a detailed route in one session stop on
# wires that the router cannot read, DRT-1010), repairs setup by resizing only (no buffers and no pin swaps, so that
# no net is split or reconnected), keeps each resized cell in the free sites beside it, and routes again the nets
# of every cell that changed.
#
# Inputs (environment): ECO_INPUT, ECO_OUTPUT, ECO_DIR, ECO_SLOW_LIBS, ECO_FAST_LIBS, ECO_SLOW_SPEF, ECO_FAST_SPEF,
# ECO_SDC, ECO_ITERATIONS, ECO_SETUP_MARGIN, ECO_PASSES, FILL_CELLS, TOP_FLOW_DIR.
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT)
source $::env(TOP_FLOW_DIR)/fastroute.tcl
source $::env(TOP_FLOW_DIR)/box_reroute.tcl
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)
set block [ord::get_db_block]
# The resizer needs a wire model to bound its moves, although the extraction gives every net's parasitics.
set corners {slow fast}
source [file normalize $::env(TOP_FLOW_DIR)/../rc.tcl]
# The platform's cells kept out of repair (DONT_USE_CELLS), and the delay cells, which sizing must not pick.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate*}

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

puts "timing_eco: before"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# RESIZE, IN PLACE
# A resized cell keeps its row and takes the sites beside it that fillers hold: it stays at its origin, or moves
# as little as the free sites allow, and a resize that fits in neither way is undone and the cell held at its size
# for the next pass, so that the repair looks for another cell on the path. The first trial legalised the resized
# cells instead, and the legaliser moved those without room onto routed wires (178 router violations after ten
# iterations). The fillers come back at the end.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
# Row segments by y, since the rows stop at the macros.
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
}
global_route -start_incremental -allow_congestion
set changed [dict create]
for { set pass 1 } { $pass <= $::env(ECO_PASSES) } { incr pass } {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -setup -sequence sizeup -skip_pin_swap -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
  set resized {}
  foreach inst [$block getInsts] {
    if { [dict exists $before [$inst getName]] && [dict get $before [$inst getName]] ne [[$inst getMaster] getName] } {
      lappend resized $inst
    }
  }
  if { [llength $resized] == 0 } {
    break
  }
  set rows [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [string match sg13g2_fill_* [$master getName]] || [$master isBlock] } {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [expr { $x + [$master getWidth] }] $inst]
  }
  set undone 0
  set kept 0
  foreach inst $resized {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    # The free span around the cell: from the rightmost right edge of the cells that start left of it (a resized
    # neighbour may reach past its origin) to the leftmost left edge of those that start at or right of it,
    # within its row segment.
    set left -1
    set right -1
    foreach span [dict get $rows $y] {
      lassign $span x0 x1 other
      if { $other eq $inst } {
        continue
      }
      if { $x0 < $x } {
        if { $x1 > $left } {
          set left $x1
        }
      } elseif { $right < 0 || $x0 < $right } {
        set right $x0
      }
    }
    foreach segment [dict get $segments $y] {
      lassign $segment s0 s1
      if { $x >= $s0 && $x < $s1 } {
        if { $left < $s0 } {
          set left $s0
        }
        if { $right < 0 || $right > $s1 } {
          set right $s1
        }
      }
    }
    if { $left < 0 || $right < 0 } {
      utl::error FLW 176 "timing_eco: [$inst getName] lies in no row"
    }
    set lowest [expr { $left + ($site_width - $left % $site_width) % $site_width }]
    set highest [expr { ($right - $width) - ($right - $width) % $site_width }]
    if { $highest < $lowest } {
      $inst swapMaster [[ord::get_db] findMaster [dict get $before [$inst getName]]]
      set_dont_touch [get_cells [$inst getName]]
      incr undone
      continue
    }
    set place [expr { min(max($x, $lowest), $highest) }]
    $inst setLocation $place $y
    dict set changed [$inst getName] $inst
    incr kept
    # The row's list now holds the cell at its new place and size.
    set spans {}
    foreach span [dict get $rows $y] {
      if { [lindex $span 2] ne $inst } {
        lappend spans $span
      }
    }
    lappend spans [list $place [expr { $place + $width }] $inst]
    dict set rows $y $spans
  }
  puts "timing_eco: pass $pass, $kept resized cells in place, $undone resizes undone for want of room"
  report_worst_slack -max -digits 3
  report_tns -digits 3
}
set resized [dict values $changed]
puts "timing_eco: [llength $resized] cells resized in all"
remove_fillers
check_placement -verbose

# REROUTE
# A resized cell's pins move even where its origin stays, so every signal net on it is routed again.
set nets [dict create]
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "timing_eco: [dict size $nets] nets routed again"
global_route -end_incremental -allow_congestion
set report $::env(ECO_DIR)/timing_eco.rpt
detailed_route -output_drc $report -droute_end_iter $::env(ECO_ITERATIONS) -verbose 1
# The nets that the router left shorted with a block are routed again in boxes (box_reroute.tcl), then, with
# guides drawn around their new wires, for the stage's iterations again; other violations are left to the
# router's own iterations (blocked_nets).
set names [blocked_nets $report]
if { [llength $names] > 0 } {
  box_reroute $names
  detailed_route -output_drc $::env(ECO_DIR)/timing_eco_box.rpt -droute_end_iter $box_iterations -verbose 1
  box_tighten $names
  detailed_route -output_drc $::env(ECO_DIR)/timing_eco_tight.rpt -droute_end_iter $::env(ECO_ITERATIONS) -verbose 1
}
if { [repair_antennas -allow_congestion] } {
  detailed_route -output_drc $::env(ECO_DIR)/timing_eco_antenna.rpt -droute_end_iter $::env(ECO_ITERATIONS) -verbose 1
}
# The fillers go back in last, as in the flow, since the antenna repair needs free sites for its diodes (with
# the fillers back before it, it failed to place them, DPL-0036).
filler_placement $::env(FILL_CELLS)
write_db $::env(ECO_OUTPUT)
