# Settings that break the bank's floorplan rules

export CORE_AREA = 1.08 1.08 120.096 98.28
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export BANK_SCAN_CHAINS = 4
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7*
