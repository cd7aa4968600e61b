# Placed DEF

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
write_def $::env(L1D_TOP_DEF)
puts "placed DEF written to $::env(L1D_TOP_DEF)"
