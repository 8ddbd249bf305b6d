# ELECTRICAL AND SETUP REPAIR AFTER LEGALISATION
# repair_design runs a second time because the buffers that its first pass put
# on long nets can still drive more than eight loads, as on the lanes' error
# valid outputs. Only setup is repaired here. Hold waits for the clock tree,
# since with ideal clocks it pads the SRAM and lane paths with buffers that the
# tree's real latencies do not need.
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
# The chains that the repair leaves (unchain.tcl) are removed and setup repaired once more, and the chains that
# the second repair builds are removed as well: on TR9's placement -2.402 ns became -1.366 ns after the first
# removal and -1.100 ns after the second repair (scratch trial), but the second repair put a new chain of 44
# buf_1 on the same path in TR11's first placement (-1.890 ns in the placed report).
source $::env(TOP_FLOW_DIR)/unchain.tcl
if { [remove_chained_buffers] > 0 } {
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100
  remove_chained_buffers
  estimate_parasitics -placement
}
detailed_placement
check_placement -verbose
