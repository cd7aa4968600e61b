# Placed timing repair

# Bar the same cells as the other steps, which the stock repair step leaves out
set_dont_use $::env(DONT_USE_CELLS)

# Read the constraints again, because the SDC that the flow saved has lost the derates
read_sdc $::env(L1D_TOP_FLOW_SDC)
