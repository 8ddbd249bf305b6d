# CLOCK ARRIVALS
# For each clock and corner: the mean, earliest and latest arrival at the
# top's registers, and the arrival at each macro clock pin. A lane's registers
# see its pin arrival plus the insertion delay that its view gives.
proc pin_arrival { name clock } {
  set pin [sta::get_port_pin_error pin $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if { ![dict exists $times $clock] } {
    return {}
  }
  return [dict get $times $clock]
}

set clock_pins {}
foreach inst [get_cells -hierarchical -filter "ref_name == demod_lane"] {
  lappend clock_pins [get_full_name $inst]/core_clk [get_full_name $inst]/ring_clk
}
foreach inst [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist"] {
  lappend clock_pins [get_full_name $inst]/A_CLK [get_full_name $inst]/B_CLK
}

set registers [::clock_arrival::latencies [::clock_arrival::macros]]
dict for {clock pins} $registers {
  set times {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  dict for {corner values} $times {
    set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    puts [format "clocks: %-8s %-5s %5d registers, mean %.3f ns, from %.3f to %.3f ns" $clock $corner \
      [llength $values] [expr { $mean * 1e9 }] [expr { [tcl::mathfunc::min {*}$values] * 1e9 }] \
      [expr { [tcl::mathfunc::max {*}$values] * 1e9 }]]
  }
  foreach pin $clock_pins {
    dict for {corner time} [pin_arrival $pin $clock] {
      puts [format "clocks: %-8s %-5s %-34s %.3f ns" $clock $corner $pin [expr { $time * 1e9 }]]
    }
  }
}
