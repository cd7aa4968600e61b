# l1d_top timing after the clock tree

# Read the constraints again, so that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(L1D_TOP_FLOW_SDC)
estimate_parasitics -placement

# Repair setup and hold on both corners
repair_timing_helper
detailed_placement
