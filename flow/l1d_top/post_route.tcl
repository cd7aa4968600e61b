# l1d_top after detailed route

# Time the extracted routes before the constraints are read again, so that port budgets count from a register near
# the mean clock arrival on these wires. Read first, they took one that the routed top clocks 19 ps after the mean
# at SS and 10 ps after it at FF.
set extraction [list -ext_model_file $::env(RCX_RULES)]
define_process_corner -ext_model_index 0 X
extract_parasitics {*}$extraction
write_spef $::env(RESULTS_DIR)/5_2_route_budgets.spef
read_spef $::env(RESULTS_DIR)/5_2_route_budgets.spef

# Read the constraints again, because the SDC that the last stage saved has lost the derates
set ::clock_tree_built 1
read_sdc $::env(L1D_TOP_FLOW_SDC)

# Repair timing on the extracted routes with the layout tool's own step, which tools/l1d_top.mk holds
if {[info exists ::env(L1D_TOP_ROUTED_TOOL_TCL)]} {
  foreach command $::env(L1D_TOP_ROUTED_TOOL_TCL) {
    puts "tool step: $command"
    eval $command
  }
}

# Swap the near-critical paths to SLVT
source flow/l1d_top/eco_vt.tcl
