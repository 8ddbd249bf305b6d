# ANTENNA DIODES AT THE PORTS AND THE SRAM INPUTS
# The top's router sees the lane only through its abstract, which carries no antenna areas, so a long top wire that
# ends on a lane input pin (Metal4) is judged without the lane gate that it reaches. Each input port therefore has a
# diode of its own in the row under its pin, joined to the pin's net by the shortest route, which is a via stack
# under the pin: the diode then protects the port's gates from the top's metal at every layer from Metal4 up,
# whatever the top's route is. A gate that the port drives more than 100 um from the pin (a clock root) gets a
# diode beside it as well, against the lane's own long wire to it. Nearer gates rely on the pin diode: the hold
# delay cells and port buffers lie 20 to 110 um from their pins, in rows that the pin field fills, and diodes put
# beside the 358 of them over 20 um away on a trial of the clock-tree database landed 17 to 112 um from their gates. The SRAM's pins carry their own wire into the macro, which the router's check counts only as
# far as the LEF's partial areas go, so each SRAM input gets a diode beside its pin too, but for pins tied by a tie
# cell, which sits beside the pin already and is itself a diffusion on the net.
#
# place_port_diodes   (place.tcl, before global placement) puts the pin diodes, FIRM, so that the placer works
#                     round them: the input pins lie at the diode's width (1.44 um), and the row under them, left
#                     full after placement, gave diodes put there later an average displacement of about 60 um.
# join_port_diodes    (stitch.tcl after the port buffers, and add_gate_diodes) puts each pin diode back on its
#                     port's net, since buffering a port moves every load of its net behind the buffer. The clock
#                     ports' diodes are held off their nets until the clock tree is built, because the tree
#                     builder's latency balancing crashed on a diode on a clock net (signal 11 after ODB-0047).
# add_gate_diodes     (grt.tcl, after the last repair) adds the diodes beside far gates and the SRAM inputs.
set far_gate_distance 100

proc diode_master { } {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if { $master eq "NULL" } {
    error "diodes: no sg13g2_antennanp in the libraries"
  }
  return $master
}

proc is_power_net { net } {
  set type [$net getSigType]
  return [expr { [$net isSpecial] || $type eq "POWER" || $type eq "GROUND" }]
}

proc input_ports { } {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] eq "INPUT" && $net ne "NULL" && ![is_power_net $net] } {
      lappend ports $bterm
    }
  }
  return $ports
}

proc new_diode { name net x y status { orient R0 } } {
  set block [ord::get_db_block]
  set diode [odb::dbInst_create $block [diode_master] $name]
  if { $diode eq "NULL" } {
    error "diodes: could not create $name"
  }
  $diode setOrient $orient
  $diode setLocation $x $y
  $diode setPlacementStatus $status
  [$diode findITerm A] connect $net
  return $diode
}

proc place_port_diodes { } {
  set block [ord::get_db_block]
  set master [diode_master]
  set width [$master getWidth]
  set count 0
  set taken [dict create]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  if { [llength $clock_ports] == 0 } {
    error "diodes: no clock ports in the constraints"
  }
  foreach bterm [input_ports] {
    set pin [$bterm getBBox]
    set pin_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    set pin_y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
    # The row nearest the pin that spans it.
    set best ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      if { $pin_x - $width < [$box xMin] || $pin_x + $width > [$box xMax] } {
        continue
      }
      set gap [expr { min(abs([$box yMin] - $pin_y), abs([$box yMax] - $pin_y)) }]
      if { $best eq "" || $gap < [lindex $best 0] } {
        set best [list $gap $row]
      }
    }
    if { $best eq "" } {
      error "diodes: no row under the pin of [$bterm getName]"
    }
    set row [lindex $best 1]
    set box [$row getBBox]
    set site [$row getSpacing]
    set x [expr { [$box xMin] + round(double($pin_x - $width / 2 - [$box xMin]) / $site) * $site }]
    set key "[$row getName],$x"
    foreach step [list 0 $width [expr { -$width }] [expr { 2 * $width }] [expr { -2 * $width }]] {
      set try [expr { $x + $step }]
      set clear 1
      foreach other [dict keys $taken "[$row getName],*"] {
        if { abs([lindex [split $other ,] 1] - $try) < $width } {
          set clear 0
        }
      }
      if { $clear } {
        break
      }
    }
    if { !$clear } {
      error "diodes: no free site in [$row getName] under the pin of [$bterm getName]"
    }
    dict set taken "[$row getName],$try" 1
    set diode [new_diode port_diode_$count [$bterm getNet] $try [$box yMin] FIRM [$row getOrient]]
    odb::dbStringProperty_create $diode diode_port [$bterm getName]
    if { [lsearch -exact $clock_ports [$bterm getName]] >= 0 } {
      odb::dbStringProperty_create $diode diode_clock [$bterm getName]
    }
    incr count
  }
  puts "diodes: $count under the input pins"
}

proc join_port_diodes { with_clocks } {
  set block [ord::get_db_block]
  set joined 0
  set held 0
  set count 0
  foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst diode_port]
    if { $property eq "NULL" } {
      continue
    }
    incr count
    set bterm [$block findBTerm [$property getValue]]
    if { $bterm eq "NULL" } {
      error "diodes: [$inst getName] names no port [$property getValue]"
    }
    set iterm [$inst findITerm A]
    if { !$with_clocks && [odb::dbStringProperty_find $inst diode_clock] ne "NULL" } {
      if { [$iterm getNet] ne "NULL" } {
        $iterm disconnect
        incr held
      }
      continue
    }
    if { [$iterm getNet] ne [$bterm getNet] } {
      if { [$iterm getNet] ne "NULL" } {
        $iterm disconnect
      }
      $iterm connect [$bterm getNet]
      incr joined
    }
  }
  if { $count == 0 } {
    error "diodes: no pin diodes in the database"
  }
  puts "diodes: $joined of $count pin diodes put back on their port's net, $held clock ports' diodes held off"
}

proc add_gate_diodes { sram_master } {
  join_port_diodes 1
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # Gates more than far_gate_distance from their port's pin diode get one beside them.
  set far 0
  foreach bterm [input_ports] {
    set net [$bterm getNet]
    set diodes {}
    set loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [odb::dbStringProperty_find $inst diode_port] ne "NULL" } {
        lappend diodes [$inst getLocation]
      } elseif { [$iterm isInputSignal] && [[$inst getMaster] getType] eq "CORE" } {
        lappend loads $inst
      }
    }
    foreach inst $loads {
      lassign [$inst getLocation] x y
      set near 0
      foreach location $diodes {
        lassign $location dx dy
        if { abs($dx - $x) + abs($dy - $y) <= $::far_gate_distance * $dbu } {
          set near 1
        }
      }
      if { !$near } {
        new_diode gate_diode_$far $net $x $y PLACED
        incr far
      }
    }
  }
  # SRAM inputs, beside the pin, out from the macro's nearest edge.
  set srams 0
  set tied 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $sram_master } {
      continue
    }
    set macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net eq "NULL" || [is_power_net $net] } {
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
      new_diode sram_diode_$srams $net $x $y PLACED
      incr srams
    }
  }
  puts "diodes: $far beside gates over $::far_gate_distance um from their port's pin diode, $srams beside the SRAM's inputs\
    ($tied tied SRAM inputs left to their tie cells)"
}
