# WIRE MODEL OF THE TOP
# The stages that load the slow and fast corners (the tree, global and detailed route, the final stage) estimate
# wires with the lane's fit to the sign-off extraction (flow/rc.tcl), since the platform's values give Metal5, which
# carries most of the band's wires, less than half its extracted capacitance: TR11 repaired setup to -1.488 ns on
# those values and read -4.382 ns at sign-off. Floorplan and placement load one corner and keep the platform's
# values. TopMetal1 and TopMetal2 keep the platform's values in both, as the fit has no wire on them.
source $::env(PLATFORM_DIR)/setRC.tcl
if { [env_var_exists_and_non_empty CORNERS] } {
  set corners $::env(CORNERS)
  if { [env_var_exists_and_non_empty TOP_RC] } {
    set rc_file [file normalize $::env(TOP_RC)]
  } else {
    set rc_file [file normalize $::env(TOP_FLOW_DIR)/../rc.tcl]
  }
  source $rc_file
  puts "layer_rc: wire model of $rc_file for corners $corners"
}
