source [file dirname [info script]]/setup.tcl

read_db $build_dir/routed.odb

# SUPPLY CONNECTIONS
# Fill, antenna, clock and repair cells added since the grid was built join the rails.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# FINAL DATABASE
# The database and DEF are written ahead of extraction, which drops the router's patches.
set view_dir $build_dir/views
file mkdir $view_dir
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $view_dir/demod_lane.v

# PICTURE
save_image -resolution 1.0 $build_dir/demod_lane_routed.png

# PARASITICS
# The platform's extraction rules hold one process corner, so one SPEF serves every timing corner.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/demod_lane.spef
