set corners slow
source [file dirname [info script]]/setup.tcl

read_db $build_dir/placed.odb
read_sdc $func_sdc
source $project_dir/flow/rc.tcl
estimate_parasitics -placement

set report_dir $build_dir/reports
file mkdir $report_dir

# CONSTRAINT CHECKS
# Any unconstrained endpoint, unclocked register, missing port delay, loop or clock clash stops the flow.
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -no_output_delay \
  -loops -generated_clocks > $report_dir/check_setup.rpt
set channel [open $report_dir/check_setup.rpt]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
  puts $findings
  error "check_setup reports problems in the lane's constraints"
}

# PLACED TIMING AT SLOW
report_worst_slack -max -digits 3
report_wns -max -digits 3
report_tns -max -digits 3
puts "setup endpoints failing: [sta::endpoint_violation_count max]"
report_checks -path_delay max -group_path_count 20 -fields {capacitance slew fanout} -digits 3 \
  > $report_dir/placed_setup.rpt
report_checks -path_delay max -format end -group_path_count 200 > $report_dir/placed_endpoints.rpt
report_design_area

# PICTURE
save_image -resolution 1.0 $build_dir/demod_lane_placed.png
