# Placed timing repair

# Bar the same cells as the other steps, which the stock repair step leaves out
set_dont_use $::env(DONT_USE_CELLS)
