# SHIFT-MODE HOLD REPAIR
# In shift, one scan_clk enters at both clock ports, so paths that cross between the ring_clk and core_clk trees
# are timed for hold, which the functional constraints leave out as asynchronous crossings. In R11 the ring_clk
# tree reached its registers 0.46 ns before the core_clk tree, and the ring node's toggles missed hold into their
# synchronisers by up to 0.51 ns at slow (sign-off run of R11). This session reads the shift constraints alone on
# the built tree, repairs hold at both corners, and hands the database on. Setup in shift has a 40 ns period.
# It runs twice: after the tree on placement estimates (SHIFT_EST=placement), and after global route on routed
# estimates (SHIFT_EST=global_routing), because the repairs of the global-route stage can speed up a shift path
# again: in R14 its last electrical repair put a sg13g2_buf_8 on the ring_out_data port wire, and output hold in
# shift failed by 0.114 ns at sign-off. After global route the nets are routed again in this session with the same
# layers and capacities, and the buffers that the repair adds are routed incrementally.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/report.tcl

read_db $build_dir/$::env(SHIFT_IN)
set ::clock_tree_built 1
read_sdc $project_dir/constraints/demod_lane.shift.sdc
source $project_dir/flow/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set estimate $::env(SHIFT_EST)
if { $estimate ni {placement global_routing} } {
  error "shift_hold.tcl: SHIFT_EST is $estimate, not placement or global_routing"
}
if { $estimate eq "global_routing" } {
  source [file dirname [info script]]/grt_layers.tcl
  pin_access
  global_route -congestion_iterations 50 -allow_congestion
}
estimate_parasitics -$estimate
report_stage shift_before

# A small margin only: at 0.15 ns the repair also delayed 400 port and chain paths that met hold, among them
# tim_mu inputs, and func setup at global route fell from -0.055 to -0.774 ns.
if { $estimate eq "global_routing" } {
  global_route -start_incremental
}
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
detailed_placement
if { $estimate eq "global_routing" } {
  global_route -end_incremental -allow_congestion
}
check_placement -verbose
estimate_parasitics -$estimate
report_stage shift_after

write_db $build_dir/$::env(SHIFT_OUT)
