source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/report.tcl

read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
source $project_dir/flow/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# GLOBAL ROUTING
source [file dirname [info script]]/grt_layers.tcl
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/congestion.rpt -allow_congestion \
  -verbose
estimate_parasitics -global_routing
report_stage grt_first

# REPAIR ON ROUTED WIRES
# Setup is repaired with a margin of 0.3 ns. Up to R12 the estimates here took the platform's wire values and were
# 0.3 to 1.3 ns optimistic on long interpolator nets against sign-off extraction; with the fitted values of
# flow/rc.tcl the worst of R12's paths come within 0.2 ns of it, and the margin covers that and detailed routing's
# detours. repair_design keeps 20% below each capacitance limit and 20% below each slew limit, because R11's routed
# load of one register (334 fF) and the slew of one interpolator net in R12 (2.52 ns) and MS5 (2.636 ns, 5% over)
# passed limits met here with 10%.
repair_design -cap_margin 20 -slew_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.3 -skip_pin_swap -repair_tns 100 -max_passes 50
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# LAST ELECTRICAL REPAIR
# Timing repair and the rerouting after it can load a net again: in R13 one neighbour register ended this stage at
# 253 fF on these estimates, above the 240 fF that the first repair keeps to, and was extracted at 300.1 fF against
# 300 fF. Capacitance and slew are therefore repaired once more, with 25% kept below each capacitance limit.
estimate_parasitics -global_routing
repair_design -cap_margin 25 -slew_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# LAST SETUP REPAIR
# Legalising the first repair's 587 buffers and 1,082 resized cells cost MS5 0.27 ns (-0.033 to -0.307 ns at
# u_derot's digit logic), which sign-off then read as well (-0.305 ns). Setup is repaired once more on the rerouted
# wires, where the changes are few and legalising moves little.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.3 -skip_pin_swap -repair_tns 100 -max_passes 50

# RESET TREES
set ::reset_tree_estimate -global_routing
source $project_dir/flow/reset_trees.tcl
estimate_parasitics -global_routing
repair_reset_trees 0.5

# ANTENNA DIODES
# The pin diodes back on their port's net where a repair moved them, a diode beside each gate that a port drives
# far from its pin, and one beside each SRAM input that no tie cell holds (diodes.tcl).
source [file dirname [info script]]/diodes.tcl
global_route -start_incremental
add_gate_diodes $sram_master
detailed_placement
global_route -end_incremental -allow_congestion

# REGISTERS ON LONG PORT NETS
# A register whose load this last route took over 80% of its limit takes its next size (load_sizing.tcl).
source [file dirname [info script]]/load_sizing.tcl
estimate_parasitics -global_routing
global_route -start_incremental
size_loaded_registers 0.8
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
report_stage grt

# The shift-mode hold session (shift_hold.tcl) reads this database next and writes grt.odb.
write_db $build_dir/grt_func.odb
