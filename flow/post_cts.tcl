# After the tree: port budgets from the built tree, then repair
set ::clock_tree_built 1
source $::env(PVD_SDC)
repair_timing_helper
detailed_placement
