# ELECTRICAL AND SETUP REPAIR AFTER LEGALISATION
# repair_design runs a second time because the buffers that its first pass put
# on long nets can still drive more than eight loads, as on the lanes' error
# valid outputs. Only setup is repaired here. Hold waits for the clock tree,
# since with ideal clocks it pads the SRAM and lane paths with buffers that the
# tree's real latencies do not need.
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
# The chains that the repair leaves (unchain.tcl) are removed and setup repaired once more: on TR9's placement
# -2.402 ns became -1.366 ns after the removal and -1.100 ns after the second repair (scratch trial).
source $::env(TOP_FLOW_DIR)/unchain.tcl
if { [remove_chained_buffers] > 0 } {
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100
}
detailed_placement
check_placement -verbose
