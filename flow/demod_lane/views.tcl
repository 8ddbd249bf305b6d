# One corner a session, given by VIEW_CORNER, because with several corners loaded the fast view takes the slow
# corner's clock-to-output.
set corners $::env(VIEW_CORNER)
source [file dirname [info script]]/setup.tcl

read_db $build_dir/final.odb
set view_dir $build_dir/views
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
# The functional SDC holds test_mode low, and test_mode gates each chain's end latch onto scan_out, so scan_out
# would be constant and have no arc. The top's lockup latch behind each lane's scan_out was then unconstrained in
# both modes (TR11: 32 endpoints). Only the gates' test_mode pins are held high here; every other test_mode load
# keeps the functional value.
set_case_analysis 1 [get_pins scan_out_gate_*/B]
set_propagated_clock [all_clocks]
read_spef $view_dir/demod_lane_$corners.spef

# BOUNDARY
# The top times its own drivers, loads and wires, so the view leaves them out of every arc.
set_load 0 [all_outputs]
unset_input_delay [all_inputs]
unset_output_delay [all_outputs]
write_timing_model -library_name demod_lane_$corners $view_dir/demod_lane_$corners.lib

# ABSTRACT
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/demod_lane.lef
}
