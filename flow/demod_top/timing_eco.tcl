# SETUP ECO ON THE ROUTED TOP, BY RESIZING
# On the routed top the sign-off extraction finds setup misses that the flow's repair did not see on global routes:
# in TR17 most of the worst paths end in a small gate (sg13g2_nand3_1, sg13g2_a22oi_1, sg13g2_o21ai_1) that drives
# 70 to 200 fF of detailed wire at 1 to 2.7 ns of slew. This session reads the extraction of the routed database at
# slow and fast (written by an earlier session, since an extraction and a detailed route in one session stop on
# wires that the router cannot read, DRT-1010), repairs setup by resizing only (no buffers and no pin swaps, so that no net is split or reconnected), legalises
# the resized cells with every other cell held, and routes again the nets of every cell that changed.
#
# Inputs (environment): ECO_INPUT, ECO_OUTPUT, ECO_DIR, ECO_SLOW_LIBS, ECO_FAST_LIBS, ECO_SLOW_SPEF, ECO_FAST_SPEF,
# ECO_SDC, ECO_ITERATIONS, ECO_SETUP_MARGIN, FILL_CELLS, TOP_FLOW_DIR.
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT)
source $::env(TOP_FLOW_DIR)/fastroute.tcl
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

puts "timing_eco: before"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# RESIZE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental -allow_congestion
repair_timing -setup -sequence sizeup -skip_pin_swap -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] } {
    lappend resized $inst
  }
}
puts "timing_eco: [llength $resized] cells resized"

# LEGALISE
# Fillers out, every cell that kept its size held, the resized ones legalised, the fillers back in.
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0 } {
    lappend held $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
filler_placement $::env(FILL_CELLS)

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
detailed_route -output_drc $::env(ECO_DIR)/timing_eco.rpt -droute_end_iter $::env(ECO_ITERATIONS) -verbose 1
if { [repair_antennas -allow_congestion] } {
  detailed_route -output_drc $::env(ECO_DIR)/timing_eco_antenna.rpt -droute_end_iter $::env(ECO_ITERATIONS) -verbose 1
}
write_db $::env(ECO_OUTPUT)
