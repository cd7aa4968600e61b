# l1d_bank layout settings

BANK_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BANK_ROOT := $(abspath $(BANK_FLOW_DIR)/../..)

export DESIGN_NAME = l1d_bank
export DESIGN_NICKNAME = l1d_bank
export PLATFORM = asap7

# Netlist and constraints
BANK_BUILD ?= $(BANK_ROOT)/build/l1d_bank
export VERILOG_FILES = $(BANK_BUILD)/synth/l1d_bank.v
export SDC_FILE = $(BANK_ROOT)/constraints/l1d_bank/flow.sdc
export BANK_SDC = $(SDC_FILE)

# Libraries and corners
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export BANK_MACROS = fakeram_256x64 fakeram_32x46 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(BANK_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(BANK_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Bar flops without a scan twin, and leave scan flops and clock gates free for sizing.
# The platform sets its own list after this file, so the list must be an override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN*

# Floorplan, sized for 54% of the routed content at STAGING_DEPTH 12, the width kept for the top's bank pitch
export DIE_AREA = 0 0 121.176 109.08
export CORE_AREA = 1.08 1.08 120.096 108.0
export FOOTPRINT_TCL = $(BANK_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(BANK_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(BANK_FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(BANK_FLOW_DIR)/scan_insert.tcl

# Scan: reset synchronizers stay plain, and no chain ends on a synchronizer's first stage
export BANK_SCAN_EXCLUDE = *rst_sync*
export BANK_SYNC_FIRST = *first_stage*

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(BANK_FLOW_DIR)/scan_chains.tcl
export BANK_SCAN_CHAINS = 4

# Clock tree and repair, margins in ps as the libraries count time
export HOLD_SLACK_MARGIN = 15
export PRE_CTS_TCL = $(BANK_FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BANK_FLOW_DIR)/post_cts.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(BANK_FLOW_DIR)/pre_grt.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
