# l1d_bank before global route

# Read the constraints again, because the SDC saved by the last stage has lost the derates
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
