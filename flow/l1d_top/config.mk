# l1d_top flow settings

export DESIGN_NAME = l1d_top
export DESIGN_NICKNAME = l1d_top
export PLATFORM = asap7

# Inputs
export L1D_TOP_NETLIST ?= build/l1d_top/synth/l1d_top.v
export L1D_BANK_VIEWS ?= build/l1d_bank/abstract
export VERILOG_FILES = $(L1D_TOP_NETLIST)
export SYNTH_NETLIST_FILES = $(L1D_TOP_NETLIST)
export SDC_FILE = constraints/l1d_top/flow.sdc
export L1D_TOP_SDC = $(abspath constraints/l1d_top/func.sdc)
export L1D_TOP_FLOW_SDC = $(abspath constraints/l1d_top/flow.sdc)

# Libraries
export CORNER = WC
# Repair takes RVT and LVT cells. SLVT cells come only from the swap after routing, because the routed repair put
# them on 13,823 repeaters, over a third of the top's own cells. Flops and clock buffers stay RVT, the first named.
export ASAP7_USE_VT = RVT LVT
export L1D_BANK_LEF = $(L1D_BANK_VIEWS)/l1d_bank.lef
export ADDITIONAL_LEFS = $(L1D_BANK_LEF)
export ADDITIONAL_LIBS = $(L1D_BANK_VIEWS)/l1d_bank_ss.lib

# Repair at SS and FF, each with the bank's own view
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(L1D_BANK_VIEWS)/l1d_bank_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(L1D_BANK_VIEWS)/l1d_bank_ff.lib

# Outline
# The core holds two rows of four banks, the spine between them, the hubs at the west and east ends and the
# margins to the north and south. Columns step by the bank width and channel, rounded down to 6.912 um as the
# bank placement does. The die adds an edge band for the pins, so the grid never lies under them.
export L1D_HUB_WIDTH = 50
export L1D_CHANNEL = 12
export L1D_SPINE = 12
export L1D_NORTH_MARGIN = 40
export L1D_SOUTH_STRIP = 5.4
# The south margin carries the same buses as the north one, above the south strip
export L1D_SOUTH_MARGIN = 45.4
export L1D_EDGE = 1.08

bank_size := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(L1D_BANK_LEF))
core_size := $(shell echo $(bank_size) | awk '{ \
    pitch = int(($$1 + $(L1D_CHANNEL)) / 6.912) * 6.912; \
    w = 2 * $(L1D_HUB_WIDTH) + 3 * pitch + $$1; \
    h = $(L1D_NORTH_MARGIN) + $(L1D_SOUTH_MARGIN) + $(L1D_SPINE) + 2 * $$2; \
    printf "%.3f %.3f", int(w / 0.054 + 0.999) * 0.054, int(h / 0.27 + 0.999) * 0.27 }')
export CORE_AREA := $(shell echo $(core_size) | awk '{ \
    printf "%.3f %.3f %.3f %.3f", $(L1D_EDGE), $(L1D_EDGE), $(L1D_EDGE) + $$1, $(L1D_EDGE) + $$2 }')
export DIE_AREA := $(shell echo $(core_size) | awk '{ \
    printf "0 0 %.3f %.3f", 2 * $(L1D_EDGE) + $$1, 2 * $(L1D_EDGE) + $$2 }')

# Floorplan
export MACRO_PLACEMENT_TCL = flow/l1d_top/place_banks.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export POST_FLOORPLAN_TCL = flow/l1d_top/floorplan.tcl
export L1D_REGION_FILL = 0.25
export L1D_HUB_GAP = 10
export IO_CONSTRAINTS = flow/l1d_top/pins.tcl
export PDN_TCL = flow/l1d_top/pdn.tcl

# Pins
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# Layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export LAYER_PARASITICS_FILE = flow/l1d_top/wire_rc.tcl
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/l1d_top/scan_stitch.tcl
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = flow/l1d_top/repair.tcl

# Clock tree, routing and finishing
include $(dir $(lastword $(MAKEFILE_LIST)))routing.mk
