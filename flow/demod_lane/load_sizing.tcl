# REGISTERS ON LONG PORT NETS
# Sourced at the end of the global-route stage (grt.tcl), after the diodes' incremental route. The registers that
# drive the lane's output ports sit beside the logic that they feed, and their port net runs to a buffer at the far
# edge: u_neighbour.nbr_in_q, near the west edge, drives nbr_out_data buffers 700 um east. repair_design brings
# such a net under its margin (240 fF at a 300 fF limit), but every later incremental route takes these long nets
# round other detours, and on the same clock-tree database their single-strength registers read 302 fF after the
# first route, 240 fF after the repair, up to 373 fF after the timing repairs' reroute and 312 to 383 fF after the
# diodes' (runs/lane_route.rst, LT5). The last repair cannot follow the last reroute (LT1, LT4), so a register
# whose load is over 80% of its limit here takes the next larger size of its cell, whose limit is twice as high
# (sg13g2_sdfrbpq_1 300 fF, _2 600 fF): the margin then holds against the next route's detours too.
#
# size_loaded_registers reports each register that it sizes and returns their number. It fails when a register
# over the margin has no larger size, or when the check's report has a line that it cannot read.
proc size_loaded_registers { { share 0.8 } } {
  set sized 0
  set swaps {}
  set scene [sta::cmd_scene]
  foreach inst [get_cells -hierarchical *] {
    set db_inst [sta::sta_to_db_inst $inst]
    if { ![[$db_inst getMaster] isSequential] } {
      continue
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $pin]
      if { $net eq "" || $net eq "NULL" } {
        continue
      }
      # The registers' limits are 300 fF and more, so a load under 200 fF is under the margin at every size.
      if { [$net capacitance $scene max] < 200e-15 } {
        continue
      }
      # The net goes by a global name, since with_output_to_variable's body does not see this procedure's.
      set ::load_sizing_net $net
      with_output_to_variable lines { report_check_types -max_capacitance -net $::load_sizing_net -digits 5 }
      set limit ""
      foreach line [split $lines \n] {
        if { [regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> name limit load slack] } {
          break
        }
      }
      if { $limit eq "" } {
        error "load_sizing: no capacitance check read for [get_full_name $net]:\n$lines"
      }
      if { $load <= $share * $limit } {
        continue
      }
      set master [[$db_inst getMaster] getName]
      if { ![regexp {^(.*)_([0-9]+)$} $master -> family size] } {
        error "load_sizing: [$db_inst getName] ($master) at $load pF of $limit has no size in its name"
      }
      set bigger ""
      foreach larger {2 4 8 16} {
        set candidate [[ord::get_db] findMaster ${family}_$larger]
        if { $larger > $size && $candidate ne "NULL" } {
          set bigger $candidate
          break
        }
      }
      if { $bigger eq "" } {
        error "load_sizing: [$db_inst getName] ($master) at $load pF of $limit has no larger size"
      }
      lappend swaps [list $db_inst $bigger "[$db_inst getName] from $master to [$bigger getName], $load pF against $limit"]
    }
  }
  # The cells change only once every load is read, since a swap rebuilds the timing graph's cells.
  foreach swap $swaps {
    lassign $swap db_inst bigger text
    $db_inst swapMaster $bigger
    puts "load_sizing: $text"
    incr sized
  }
  puts "load_sizing: $sized registers sized"
  return $sized
}
