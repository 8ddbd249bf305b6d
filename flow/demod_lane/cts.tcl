source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/report.tcl

read_db $build_dir/stitched.odb
read_sdc $func_sdc
source $project_dir/flow/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# CLOCK TREES
# The kit's fanout limit of 8 holds on clock nets too, so leaves take at most eight sinks. The SRAM stays on the
# core_clk tree with no offset, because its read path meets setup by about 1.1 ns at the slow corner without one.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
  -repair_clock_nets -apply_ndr none
estimate_parasitics -placement
detailed_placement

# CONSTRAINTS WITH THE TREE
# The port budgets count from the registers' mean clock arrival once the tree exists. scan_en and test_mode stay
# free in the flow, so that repair also sees the shift paths. test_mode stays low as in functional mode.
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_stage cts_tree

# USEFUL SKEW
# The derotator's on-time digit registers (u_derot/u_point_on.d_q) end about 30 levels of logic and missed setup at
# sign-off by 0.305 ns (MS5) and 0.533 ns (L1), while every path that they launch, to the nbr_out_data ports, met by
# 1.9 ns or more (L1). Their clock pins get a chain of three sg13g2_buf_4 of their own behind their leaf, about
# 0.45 ns at slow, which leaves them within the 0.5 ns of the registers' mean arrival that port registers may take.
set skew_pins [get_pins -quiet u_derot/u_point_on.d_q*/CLK]
if {[llength $skew_pins] == 0} {
  error "no clock pin matches u_derot/u_point_on.d_q*/CLK"
}
set skew_nets [dict create]
foreach pin $skew_pins {
  dict lappend skew_nets [get_full_name [get_nets -of_objects $pin]] $pin
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set added 0
dict for {net pins} $skew_nets {
  lassign [[sta::sta_to_db_inst [[lindex $pins 0] instance]] getLocation] x y
  for {set stage 0} {$stage < 3} {incr stage} {
    set driver_net [get_full_name [get_nets -of_objects [lindex $pins 0]]]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $driver_net] -load_pins $pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name useful_skew_$added -net_name useful_skew_${added}_net
    incr added
  }
}
puts "useful skew: [llength $skew_pins] clock pins behind $added buffers on [dict size $skew_nets] leaf nets"
estimate_parasitics -placement
detailed_placement
report_stage cts_skew

# CLOCK SCHEDULE
# SRAM clock pins against the mean arrival at the core_clk registers
set sram [get_full_name [get_cells -hierarchical * -filter "ref_name == $sram_master"]]
foreach scene {slow fast} {
  set mean [mean_clock_arrival core_clk $scene]
  foreach pin {A_CLK B_CLK} {
    set arrival [dict get [::clock_arrival::at_vertex [lindex [[get_pins $sram/$pin] vertices] 0] rise] core_clk $scene]
    set arrival [sta::time_sta_ui $arrival]
    puts [format "clock schedule %s %s/%s: arrival %.3f ns, register mean %.3f ns, offset %+.3f ns" $scene $sram $pin \
      $arrival $mean [expr {$arrival - $mean}]]
  }
}

# TIMING REPAIR
# Both corners are loaded, so setup is repaired at slow and hold at fast. Hold buffers and their legalisation
# lengthen some setup paths, so setup is repaired once more after them. repair_design keeps 20% below each
# capacitance limit, because in R11 one register's routed load (334 fF) passed the 300 fF limit that it had met
# before routing, and 10% below each slew limit, since R12's routed slew on four interpolator pins passed 2.507 ns.
# Shift-mode hold is repaired after this stage, in a session of its own (shift_hold.tcl).
repair_design -cap_margin 20 -slew_margin 10
repair_timing -setup -setup_margin 0.1 -skip_pin_swap -repair_tns 100 -max_passes 50
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 20
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -skip_pin_swap -repair_tns 100 -max_passes 50

# RESET TREES
# Recovery is held to 0.5 ns here and again after global routing (flow/reset_trees.tcl).
source $project_dir/flow/reset_trees.tcl
estimate_parasitics -placement
repair_reset_trees 0.5

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage cts

write_db $build_dir/cts_func.odb
