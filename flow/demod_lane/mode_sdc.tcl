# One mode a session, given by VIEW_MODE, timed at the slow corner on the extracted lane.
set corners slow
source [file dirname [info script]]/setup.tcl

read_db $build_dir/final.odb
set view_dir $build_dir/views
read_spef $view_dir/demod_lane_slow.spef

# HAND-OFF CONSTRAINTS
# Written back from the session, so that the port delays carry the routed lane's mean clock arrival as a reference
# pin and the file needs no helper script.
set mode $::env(VIEW_MODE)
set ::clock_tree_built 1
read_sdc $project_dir/constraints/demod_lane.$mode.sdc
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_sdc -no_timestamp $view_dir/demod_lane.$mode.sdc
