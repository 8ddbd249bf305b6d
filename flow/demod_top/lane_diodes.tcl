# DIODES AT THE LANE EDGE
# The lane's abstract carries no antenna areas, so the router's antenna check
# cannot see a lane input gate at the end of a long top wire, nor judge the
# wire that a lane output drives into a top gate. A diode goes beside every
# lane input pin and beside every top gate input on a net that a lane drives.
# The lane puts a diode of its own beside each input pin and each gate that
# the pin drives (flow/demod_lane/diodes.tcl).
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set dbu [$block getDbUnitsPerMicron]
set diodes 0

proc place_diode { master net x y } {
  set name lane_diode_$::lane_diode_count
  incr ::lane_diode_count
  set diode [odb::dbInst_create [ord::get_db_block] $master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}
set ::lane_diode_count 0

foreach lane [$block getInsts] {
  if { [[$lane getMaster] getName] != "demod_lane" } {
    continue
  }
  set lane_bottom [[$lane getBBox] yMin]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] || [string match *_clk [[$iterm getMTerm] getName]] } {
      continue
    }
    set sig_type [$net getSigType]
    if { $sig_type == "POWER" || $sig_type == "GROUND" || $sig_type == "CLOCK" } {
      continue
    }
    if { [$iterm isInputSignal] } {
      set box [$iterm getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      place_diode $diode_master $net $x [expr { $lane_bottom - 10 * $dbu }]
    } elseif { [$iterm isOutputSignal] } {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if { ![$load isInputSignal] || [[$inst getMaster] getType] != "CORE" } {
          continue
        }
        lassign [$inst getLocation] x y
        place_diode $diode_master $net $x $y
      }
    }
  }
}

puts "lane diodes: $::lane_diode_count antenna diodes at the lane edges"

# DIODES AT THE SRAM INPUTS
# An SRAM pin carries its own wire into the macro, which the router's antenna check counts only as far as the LEF's
# partial areas go, so each SRAM input gets a diode beside its pin, out from the macro's nearest edge, but for pins
# tied by a tie cell, which sits beside the pin already and is itself a diffusion on the net. Legalisation takes
# each diode to the nearest free site, past the keep-out strip along the pin edge.
set ::sram_diode_count 0
set tied 0
foreach sram [$block getInsts] {
  if { ![string match RM_IHPSG13_* [[$sram getMaster] getName]] } {
    continue
  }
  set macro [$sram getBBox]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net == "NULL" || [$net isSpecial] } {
      continue
    }
    set sig_type [$net getSigType]
    if { $sig_type == "POWER" || $sig_type == "GROUND" } {
      continue
    }
    set tie 0
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
        set tie 1
      }
    }
    if { $tie } {
      incr tied
      continue
    }
    set pin [$iterm getBBox]
    set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
    set gaps [list [expr { $y - [$macro yMin] }] south [expr { [$macro yMax] - $y }] north \
      [expr { $x - [$macro xMin] }] west [expr { [$macro xMax] - $x }] east]
    switch [lindex [lsort -stride 2 -integer -index 0 $gaps] 1] {
      south { set y [expr { [$macro yMin] - 4 * $dbu }] }
      north { set y [expr { [$macro yMax] + $dbu }] }
      west { set x [expr { [$macro xMin] - 2 * $dbu }] }
      east { set x [expr { [$macro xMax] + $dbu }] }
    }
    set diode [odb::dbInst_create $block $diode_master sram_diode_$::sram_diode_count]
    incr ::sram_diode_count
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
  }
}
puts "sram diodes: $::sram_diode_count antenna diodes at the SRAM inputs ($tied tied SRAM inputs left to their tie cells)"
global_connect
detailed_placement
check_placement -verbose

# The global-route hook also takes the clock nets' non-default rules off (clock_ndr.tcl).
source $::env(TOP_FLOW_DIR)/clock_ndr.tcl
# And it lets the step's incremental routes end with the overflow allowed (allow_congestion.tcl).
source $::env(TOP_FLOW_DIR)/allow_congestion.tcl

# The timing repair after global routing is followed by the reset trees' recovery repair (flow/reset_trees.tcl),
# ahead of the step's legalisation and incremental route.
source $::env(TOP_FLOW_DIR)/../reset_trees.tcl
if { [info commands ::repair_timing_helper_alone] eq "" } {
  rename ::repair_timing_helper ::repair_timing_helper_alone
  proc repair_timing_helper { args } {
    repair_timing_helper_alone {*}$args
    set ::reset_tree_estimate -global_routing
    estimate_parasitics -global_routing
    repair_reset_trees 0.5
  }
}

# With TOP_GRT_MAX_WIRE set, the repair after global routing also splits every net longer than that many um. In
# TR20 the slew misses at sign-off were mostly at the diodes beside the lanes' input pins, at the ends of nets of
# over 2 mm; a repair with a 2,000 um bound on TR20's global-route database put 108 buffers on the 97 nets over it.
# The proc replaces the platform's own (util.tcl), with the same margins.
if { [env_var_exists_and_non_empty TOP_GRT_MAX_WIRE] } {
  proc repair_design_helper { } {
    puts "Perform buffer insertion and gate resizing, wire length bound $::env(TOP_GRT_MAX_WIRE) um..."
    set additional_args "-verbose -max_wire_length $::env(TOP_GRT_MAX_WIRE)"
    append_env_var additional_args CAP_MARGIN -cap_margin 1
    append_env_var additional_args SLEW_MARGIN -slew_margin 1
    append_env_var additional_args MATCH_CELL_FOOTPRINT -match_cell_footprint 0
    log_cmd repair_design {*}$additional_args
  }
}
