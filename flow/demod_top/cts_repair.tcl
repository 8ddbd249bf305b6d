# CLOCK ARRIVALS ON THE BUILT TREE
# Measured before the flow constraints are read again, because the mean
# arrival takes minutes to find once the scan path exceptions are in.
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source /opt/signoff/sdc.tcl
source $::env(TOP_FLOW_DIR)/report_clocks.tcl

# TRUNK BRANCHES AND INNER NODES
if { $::env(TOP_CLOCK_TRUNK) } {
  clock_trunk_balance
  estimate_parasitics -placement
  clock_trunk_inner_registers
  estimate_parasitics -placement
  clock_trunk_write_balance
  estimate_parasitics -placement
  clock_trunk_ring_balance
  estimate_parasitics -placement
  source $::env(TOP_FLOW_DIR)/report_clocks.tcl
}
source $::env(TOP_FLOW_DIR)/gate_taps.tcl
estimate_parasitics -placement
source $::env(TOP_FLOW_DIR)/report_clocks.tcl

# LONG LEAVES AND SHIFT-MODE BALANCE
# Leaf nets that reach sinks far from their buffer get a buffer beside those sinks (clock_leaves.tcl), and the
# scan_clk inputs of the adc and ring root muxes get delay cells that bring their trees' shift-mode arrival to the
# core tree's (shift_balance.tcl). Both are measured on the functional constraints, before the flow constraints are
# read.
source $::env(TOP_FLOW_DIR)/clock_leaves.tcl
split_clock_leaves
estimate_parasitics -placement
source $::env(TOP_FLOW_DIR)/shift_balance.tcl
shift_balance
estimate_parasitics -placement
source $::env(TOP_FLOW_DIR)/report_clocks.tcl

# EARLY LEAVES
# Leaf buffers and gate copies whose registers come early get a clock buffer ahead of them (leaf_balance.tcl).
source $::env(TOP_FLOW_DIR)/leaf_balance.tcl
leaf_balance
source $::env(TOP_FLOW_DIR)/report_clocks.tcl

# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the mean arrival at the registers, which exists
# only now, so the flow constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# SETUP AND HOLD REPAIR
# Both corners are loaded, so hold is repaired at the fast corner and setup at
# the slow one. TOP_REPAIR_SETUP = 0 leaves setup to the RTL, for a quick
# layout while the RTL misses by more than the repair can recover.
if { $::env(TOP_REPAIR_SETUP) } {
  repair_timing_helper
  # Chains of repair buffers (unchain.tcl) are removed and both repairs run again; the chains of the second
  # repair are removed too, and hold is repaired last, on whatever delay the removals took away.
  source $::env(TOP_FLOW_DIR)/unchain.tcl
  if { [remove_chained_buffers] > 0 } {
    estimate_parasitics -placement
    repair_timing_helper
    remove_chained_buffers
    estimate_parasitics -placement
    repair_timing_helper -hold
  }
} else {
  repair_timing_helper -hold
}

# RESET TREES
# Recovery is held to 0.5 ns here and again after global routing (flow/reset_trees.tcl).
source $::env(TOP_FLOW_DIR)/../reset_trees.tcl
estimate_parasitics -placement
repair_reset_trees 0.5

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
