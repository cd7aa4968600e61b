# l1d_top flow

include tools/l1d_top.mk

L1D_TOP_BUILD := build/l1d_top
L1D_TOP_THREADS := 4
PYTHON ?= python3
L1D_BANK_VIEWS ?= build/l1d_bank/abstract
L1D_BANK_LEF = $(L1D_BANK_VIEWS)/l1d_bank.lef
L1D_BANK_LIB = $(L1D_BANK_VIEWS)/l1d_bank_ss.lib

# Kit views at the slow corner
L1D_TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
L1D_TOP_SS_LIBS := $(filter-out %FAKE.lib,$(foreach vt,RVT LVT,\
	$(wildcard $(L1D_TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)))
L1D_TOP_LEFS := $(L1D_TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(L1D_TOP_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(L1D_TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef

L1D_TOP_RTL = $(sort $(wildcard rtl/top/*.v)) $(sort $(wildcard rtl/lib/l1d_*.v))
L1D_TOP_SDC = $(sort $(wildcard constraints/l1d_top/*.sdc))
L1D_TOP_FLOORPLAN_SCRIPTS = flow/l1d_top/config.mk flow/l1d_top/place_banks.tcl flow/l1d_top/floorplan.tcl \
	flow/l1d_top/pins.tcl flow/l1d_top/pdn.tcl
L1D_TOP_PLACE_SCRIPTS = flow/l1d_top/config.mk flow/l1d_top/scan_stitch.tcl flow/l1d_top/repair.tcl \
	flow/l1d_top/wire_rc.tcl

# Stage inputs are hashed, and a stamp is rewritten only when the hash changes. Each stage depends on its stamp
# alone, with the stage before it as an order-only prerequisite, so stages are redone on content, never on dates.
l1d_top_stamp = mkdir -p $(@D) && { echo '$(2)'; cat $(1); } | sha256sum > $@.new \
	&& { cmp -s $@.new $@ || mv $@.new $@; }; rm -f $@.new

# The stock flow, run on the top's settings in its own work folder
L1D_TOP_WORK := $(abspath $(L1D_TOP_BUILD)/orfs)
L1D_TOP_RESULTS := $(L1D_TOP_WORK)/results/asap7/l1d_top/base
L1D_TOP_NETLIST := $(L1D_TOP_BUILD)/synth/l1d_top.v
L1D_TOP_PLACED := $(L1D_TOP_RESULTS)/3_6_place_repair_timing.odb
L1D_TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/l1d_top/config.mk) WORK_HOME=$(L1D_TOP_WORK) \
	NUM_CORES=$(L1D_TOP_THREADS) L1D_BANK_VIEWS=$(L1D_BANK_VIEWS) L1D_TOP_NETLIST=$(L1D_TOP_NETLIST) \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*'

.PHONY: l1d_top_synth l1d_top_floorplan l1d_top_place l1d_top_timing l1d_top_route_check l1d_top_def l1d_top_image \
	l1d_top_check l1d_top_check_bad l1d_top_force

l1d_top_force:

# Synthesis of the top's own logic against the bank abstract
$(L1D_TOP_BUILD)/stamps/synth: l1d_top_force
	@$(call l1d_top_stamp,$(L1D_TOP_RTL) rtl/lib/l1d_config.vh $(L1D_TOP_SDC) $(L1D_BANK_LIB) tools/synth_l1d_top.tcl,$(L1D_TOP_RTL))

$(L1D_TOP_NETLIST): $(L1D_TOP_BUILD)/stamps/synth
	@echo "l1d_top: synthesis"
	$(call synthesize_top,$(L1D_TOP_BUILD)/synth,$(L1D_TOP_SS_LIBS) $(L1D_BANK_LIB),$(L1D_TOP_LEFS) $(L1D_BANK_LEF),$(L1D_TOP_RTL),rtl/lib,$(L1D_TOP_THREADS)) \
		> $(L1D_TOP_BUILD)/synth.log 2>&1 || { tail -20 $(L1D_TOP_BUILD)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(L1D_TOP_BUILD)/synth.log || true

l1d_top_synth: $(L1D_TOP_NETLIST)

# Floorplan: outline, banks, pin regions, taps and the grid
$(L1D_TOP_BUILD)/stamps/floorplan: l1d_top_force | $(L1D_TOP_NETLIST)
	@$(call l1d_top_stamp,$(L1D_TOP_NETLIST) $(L1D_TOP_SDC) $(L1D_TOP_FLOORPLAN_SCRIPTS) $(L1D_BANK_LEF) $(L1D_BANK_LIB),)

$(L1D_TOP_RESULTS)/2_floorplan.odb: $(L1D_TOP_BUILD)/stamps/floorplan
	@echo "l1d_top: floorplan"
	mkdir -p $(L1D_TOP_RESULTS)
	cp $(L1D_TOP_NETLIST) $(L1D_TOP_RESULTS)/1_2_yosys.v
	cp constraints/l1d_top/func.sdc $(L1D_TOP_RESULTS)/1_2_yosys.sdc
	$(L1D_TOP_ORFS) do-1_synth do-floorplan > $(L1D_TOP_BUILD)/floorplan.log 2>&1 \
		|| { tail -30 $(L1D_TOP_BUILD)/floorplan.log; exit 1; }

l1d_top_floorplan: $(L1D_TOP_RESULTS)/2_floorplan.odb

# Placement with scan flops stitched, then setup repair
$(L1D_TOP_BUILD)/stamps/place: l1d_top_force | $(L1D_TOP_RESULTS)/2_floorplan.odb
	@$(call l1d_top_stamp,$(L1D_TOP_RESULTS)/2_floorplan.odb $(L1D_TOP_PLACE_SCRIPTS),)

$(L1D_TOP_PLACED): $(L1D_TOP_BUILD)/stamps/place
	@echo "l1d_top: placement"
	$(L1D_TOP_ORFS) do-place do-3_6_place_repair_timing > $(L1D_TOP_BUILD)/place.log 2>&1 || { tail -30 $(L1D_TOP_BUILD)/place.log; exit 1; }

l1d_top_place: $(L1D_TOP_PLACED)

# Setup and hold at SS on the placed top, with the bank abstract
$(L1D_TOP_BUILD)/stamps/timing: l1d_top_force | $(L1D_TOP_PLACED)
	@$(call l1d_top_stamp,$(L1D_TOP_PLACED) $(L1D_TOP_SDC) flow/l1d_top/report_timing.tcl flow/l1d_top/wire_rc.tcl,)

$(L1D_TOP_BUILD)/reports/timing_func_ss.txt: $(L1D_TOP_BUILD)/stamps/timing
	@echo "l1d_top: timing at SS"
	mkdir -p $(@D)
	L1D_TOP_REPORT=$(abspath $@) $(L1D_TOP_ORFS) run RUN_SCRIPT=$(abspath flow/l1d_top/report_timing.tcl) \
		> $(L1D_TOP_BUILD)/timing.log 2>&1 || { tail -30 $(L1D_TOP_BUILD)/timing.log; exit 1; }
	@grep -E "^(wns|tns|failing|hold|under)" $@

l1d_top_timing: $(L1D_TOP_BUILD)/reports/timing_func_ss.txt

# Global route of the placed top, for congestion and timing on routed wire lengths and layers
$(L1D_TOP_BUILD)/stamps/route_check: l1d_top_force | $(L1D_TOP_PLACED)
	@$(call l1d_top_stamp,$(L1D_TOP_PLACED) $(L1D_TOP_SDC) flow/l1d_top/route_check.tcl,)

$(L1D_TOP_BUILD)/reports/route_check_func_ss.txt: $(L1D_TOP_BUILD)/stamps/route_check
	@echo "l1d_top: global route check"
	mkdir -p $(@D)
	L1D_TOP_REPORT=$(abspath $@) L1D_TOP_CONGESTION=$(abspath $(@D))/congestion.rpt \
		$(L1D_TOP_ORFS) run RUN_SCRIPT=$(abspath flow/l1d_top/route_check.tcl) \
		> $(L1D_TOP_BUILD)/route_check.log 2>&1 || { tail -30 $(L1D_TOP_BUILD)/route_check.log; exit 1; }
	@sed -n '/Final congestion report/,/^Total/p' $(L1D_TOP_BUILD)/route_check.log | tail -1
	@grep -E "^(wns|tns|failing)" $@

l1d_top_route_check: $(L1D_TOP_BUILD)/reports/route_check_func_ss.txt

# Placed DEF for the early sign-off and the picture
$(L1D_TOP_BUILD)/stamps/def: l1d_top_force | $(L1D_TOP_PLACED)
	@$(call l1d_top_stamp,$(L1D_TOP_PLACED) flow/l1d_top/write_def.tcl,)

$(L1D_TOP_BUILD)/l1d_top_placed.def: $(L1D_TOP_BUILD)/stamps/def
	@echo "l1d_top: placed DEF"
	L1D_TOP_DEF=$(abspath $@) $(L1D_TOP_ORFS) run RUN_SCRIPT=$(abspath flow/l1d_top/write_def.tcl) \
		> $(L1D_TOP_BUILD)/def.log 2>&1 || { tail -30 $(L1D_TOP_BUILD)/def.log; exit 1; }

l1d_top_def: $(L1D_TOP_BUILD)/l1d_top_placed.def

# Floorplan rules on the placed DEF, and on a bad case that must fail
l1d_top_check: $(L1D_TOP_BUILD)/l1d_top_placed.def
	$(PYTHON) scripts/check_top_floorplan.py $< $(L1D_BANK_LEF)

l1d_top_check_bad:
	@if $(PYTHON) scripts/check_top_floorplan.py tests/cases/l1d_top_bad/placed.def tests/cases/l1d_top_bad/l1d_bank.lef; \
	then echo "check_top_floorplan passed a bad floorplan"; exit 1; \
	else echo "check_top_floorplan failed the bad floorplan, as it must"; fi

# Layout picture from the DEF
$(L1D_TOP_BUILD)/stamps/image: l1d_top_force | $(L1D_TOP_BUILD)/l1d_top_placed.def
	@$(call l1d_top_stamp,$(L1D_TOP_BUILD)/l1d_top_placed.def flow/l1d_top/save_image.tcl,)

$(L1D_TOP_BUILD)/l1d_top_placed.png: $(L1D_TOP_BUILD)/stamps/image
	@echo "l1d_top: picture"
	QT_QPA_PLATFORM=offscreen L1D_TOP_DEF=$(abspath $(L1D_TOP_BUILD)/l1d_top_placed.def) L1D_TOP_IMAGE=$(abspath $@) \
		$(L1D_TOP_ORFS) run RUN_SCRIPT=$(abspath flow/l1d_top/save_image.tcl) OPENROAD_EXE=$(shell command -v $(PICTURE_EXE)) \
		> $(L1D_TOP_BUILD)/image.log 2>&1 || { tail -30 $(L1D_TOP_BUILD)/image.log; exit 1; }

l1d_top_image: $(L1D_TOP_BUILD)/l1d_top_placed.png
