source [file dirname [info script]]/setup.tcl

read_db $build_dir/grt.odb

# FILL
# Fill cells go in ahead of detailed routing, without decap, whose Metal1 breaks the kit's M1.b spacing.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# DETAILED ROUTING
detailed_route -output_drc $build_dir/reports/route_drc.rpt -output_maze $build_dir/reports/maze.log \
  -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $build_dir/reports/route_antennas.rpt
report_design_area

write_db $build_dir/routed.odb
