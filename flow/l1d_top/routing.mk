# l1d_top clock tree and routing settings

# Clock tree
# Port budgets follow the tree, so the constraints are read again once it is built, and timing is repaired
# from there on both corners.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/l1d_top/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# Routing
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = flow/l1d_top/pre_grt.tcl
export POST_DETAIL_ROUTE_TCL = flow/l1d_top/post_route.tcl

# Finishing
export PRE_FINAL_REPORT_TCL = flow/l1d_top/final_report.tcl
export ADDITIONAL_GDS = $(L1D_BANK_GDS) $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# SLVT swap after the routed repair, on the worst path to each endpoint listed and to each endpoint within the margin
# (in ps) of failing setup (flow/l1d_top/eco_vt.tcl). The
# filler placer fills each gap with cells of its neighbours' implant, so it needs SLVT fillers beside the SLVT cells
# that repair and the swap place.
export L1D_TOP_ECO_ENDPOINTS = flow/l1d_top/eco_endpoints.txt
export L1D_TOP_ECO_MARGIN = 60
export L1D_TOP_ECO_HOLD_MARGIN = 10
export FILL_CELLS = $(addsuffix R, $(FILL_CELLS_T)) $(addsuffix SL, $(FILL_CELLS_T))

# Stream the swapped SLVT cells with their LEF and layout, since the repair's flavours leave them out
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
