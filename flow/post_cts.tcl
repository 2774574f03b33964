# After the tree

# core_clk below the trunk
source $::env(PVD_FLOW)/clock_balance.tcl

source $::env(PVD_FLOW)/cell_padding.tcl
detailed_placement

# Port budgets from the built tree, then repair
set ::clock_tree_built 1
source $::env(PVD_SDC)
estimate_parasitics -placement

# Clock mux test inputs on a branch of their own
source $::env(PVD_FLOW)/test_clock_branch.tcl
global_connect
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# Shift hold, in a session of its own
source $::env(PVD_FLOW)/repair_modes.tcl
