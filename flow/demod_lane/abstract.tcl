# One corner a session, given by ABSTRACT_CORNER, because with several corners loaded every view takes the slow
# corner's clock-to-output.
set corners $::env(ABSTRACT_CORNER)
source [file dirname [info script]]/setup.tcl

# SOURCE STAGE
# The placed lane gives views with ideal clocks for the top's placement. The lane with its clock tree gives the
# latency that the top's tree is balanced against, until the routed lane's views replace it.
set stage placed
if {[info exists ::env(ABSTRACT_STAGE)]} {
  set stage $::env(ABSTRACT_STAGE)
}
read_db $build_dir/$stage.odb
set view_dir $build_dir/abstract
if {$stage ne "placed"} {
  set view_dir $build_dir/abstract_$stage
  set ::clock_tree_built 1
}
file mkdir $view_dir

# VIEW CONSTRAINTS
# The functional SDC without its port drivers, because write_timing_model counts the clock port's driving cell
# into every arc.
set source [open $func_sdc]
set view_sdc $view_dir/demod_lane.view_$corners.sdc
set copy [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $view_sdc
if {$stage ne "placed"} {
  set_propagated_clock [all_clocks]
}
source $project_dir/flow/rc.tcl
estimate_parasitics -placement

# BOUNDARY
# The top times its own drivers, loads and wires, so the view leaves them out of every arc.
set_load 0 [all_outputs]
unset_input_delay [all_inputs]
unset_output_delay [all_outputs]

write_timing_model -library_name demod_lane_$corners $view_dir/demod_lane_$corners.lib
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/demod_lane.lef
}
