# TEST CONTROLS FREE FOR REPAIR
# The mode's case analysis holds scan_en and test_mode constant, and the
# resizer then leaves their nets as they are: scan_en alone drives every scan
# flop. Releasing them here lets repair_design build their buffer trees.
unset_case_analysis [get_ports {scan_en test_mode}]

# SLEW TARGET
# Repair drives every net to 0.6 ns at most (the flow constraints set the same from the clock tree on), against
# Liberty's 2.5 ns, which is all that sign-off holds. At 2.5 ns the electrical repair built the select and reset
# trees of buf_1 at 0.4 to 1.4 ns of slew: four such stages took 2.5 ns of the window copies' paths in TR14's
# sign-off, and 10,679 placed pins were over 0.4 ns. On TR14's placed database a repair at 0.6 ns (scratch trial)
# took setup from -1.094 to -0.700 ns and TNS from -4.96 to -1.46 ns before any setup repair, for 2,370 buffers
# and 1.1% of area; at 0.4 ns it read -1.296 ns (TNS -2.41 ns) for 1.7%.
set_max_transition 0.6 [current_design]

# NETS ALONG THE LANES' NORTH EDGE
# The register ring runs from each lane's ring outputs to the next lane's ring inputs along the lanes' north edge,
# where the top has no rows. At 2.5 ns the repair left these nets to the lanes' own drivers; at the 0.6 ns target it
# put long-wire buffers on them that could not be legalised (TR16's first placement: six wire buffers at y = 1,296
# um, DPL-0036). They run on ring_clk, at 40 ns, and are held out of the repair.
set block [ord::get_db_block]
set north_nets 0
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if { [llength $iterms] < 2 || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set lane_only 1
  set north 0
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getName] != "demod_lane" } {
      set lane_only 0
      break
    }
    set inst_box [$inst getBBox]
    if { [[$iterm getBBox] yMin] > ([$inst_box yMin] + [$inst_box yMax]) / 2 } {
      set north 1
    }
  }
  if { $lane_only && $north } {
    $net setDoNotTouch 1
    incr north_nets
  }
}
puts "resize: $north_nets lane-to-lane nets on the lanes' north edge held out of the repair"
