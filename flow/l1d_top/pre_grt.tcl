# l1d_top before global route

# Read the constraints again, because the SDC that the last stage saved has lost the derates
set ::clock_tree_built 1
read_sdc $::env(L1D_TOP_FLOW_SDC)
