source [file dirname [info script]]/setup.tcl

read_db $build_dir/grt.odb

# ANTENNAS
# One round on the global routes, with the remaining overflow allowed, because each round reroutes the changed nets
# and a first run of five rounds stopped on congestion (GRT-0232) after 20 minutes.
repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20 -allow_congestion
check_placement -verbose

# DETAILED ROUTING
set route_args [list -output_drc $build_dir/reports/route_drc.rpt -output_maze $build_dir/reports/maze.log \
  -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# What the routed wires still break gets diodes and one more routing pass.
if {[check_antennas]} {
  repair_antennas sg13g2_antennanp
  detailed_route {*}$route_args
}
check_antennas -report_file $build_dir/reports/route_antennas.rpt

# FILL
# Fill cells without decap, whose Metal1 breaks the kit's M1.b spacing
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
report_design_area

write_db $build_dir/routed.odb
