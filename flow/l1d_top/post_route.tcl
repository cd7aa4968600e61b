# l1d_top after detailed route

# Read the constraints again, because the SDC that the last stage saved has lost the derates
set ::clock_tree_built 1
read_sdc $::env(L1D_TOP_FLOW_SDC)

# Repair timing on the extracted routes with the layout tool's own step, which tools/l1d_top.mk holds
set extraction [list -ext_model_file $::env(RCX_RULES)]
if {[info exists ::env(L1D_TOP_ROUTED_TOOL_TCL)]} {
  foreach command $::env(L1D_TOP_ROUTED_TOOL_TCL) {
    puts "tool step: $command"
    eval $command
  }
}

# Swap the near-critical paths to SLVT
source flow/l1d_top/eco_vt.tcl
