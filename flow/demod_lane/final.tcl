source [file dirname [info script]]/setup.tcl

read_db $build_dir/routed_eco.odb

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
# The platform's extraction rules hold one process corner. The database carries 2 ohm a via cut, the platform
# wire file's value; each cut takes the kit's own value from its technology LEF instead (20 ohm for Via1 to Via4),
# as the sign-off extraction does. Capacitance is then scaled by the
# interconnect spread, 1.12 at slow and 0.88 at fast, through the SPEF's capacitance unit, into one SPEF a corner.
foreach {cut ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/demod_lane_typ.spef

# The slow and fast SPEFs are the typical one with the capacitance unit scaled.
set handle [open $view_dir/demod_lane_typ.spef]
set text [read $handle]
close $handle
foreach {corner spread} {slow 1.12 fast 0.88} {
  if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $spread PF" scaled] != 1} {
    utl::error FLW 150 "the extracted SPEF has no capacitance unit of 1 PF"
  }
  set handle [open $view_dir/demod_lane_$corner.spef w]
  puts -nonewline $handle $scaled
  close $handle
}
