# l1d_top flow

include tools/l1d_top.mk

# Build folder, which a trial can move, as in L1D_TOP_BUILD=build/l1d_top_trial
L1D_TOP_BUILD ?= build/l1d_top
# Threads as pinned on make's command line (NUM_CORES=N), else 8, at which every recorded top was built
L1D_TOP_THREADS := $(if $(filter command line,$(origin NUM_CORES)),$(NUM_CORES),8)
PYTHON ?= python3
L1D_BANK_VIEWS ?= build/l1d_bank/abstract
L1D_BANK_LEF = $(L1D_BANK_VIEWS)/l1d_bank.lef
L1D_BANK_LIB = $(L1D_BANK_VIEWS)/l1d_bank_ss.lib
L1D_BANK_GDS ?= $(abspath build/l1d_bank/orfs/results/asap7/l1d_bank/base/6_final.gds)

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
	flow/l1d_top/pins.tcl flow/l1d_top/pdn.tcl tools/l1d_top.mk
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
	L1D_BANK_GDS=$(L1D_BANK_GDS) L1D_TOP_TOOL_TCL='$(L1D_TOP_TOOL_TCL)' \
	L1D_TOP_ROUTED_TOOL_TCL='$(L1D_TOP_ROUTED_TOOL_TCL)' CTS_ARGS='$(L1D_TOP_CTS_ARGS)' \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*'

.PHONY: l1d_top_synth l1d_top_floorplan l1d_top_place l1d_top_timing l1d_top_route_check l1d_top_def l1d_top_image \
	l1d_top_check l1d_top_check_bad l1d_top_force l1d_top_cts l1d_top_grt l1d_top_route l1d_top_final l1d_top_gds \
	l1d_top_routed_timing l1d_top_routed_check_bad l1d_top_routed_image l1d_top_bumps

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
	@$(call l1d_top_stamp,$(L1D_TOP_NETLIST) $(L1D_TOP_SDC) $(L1D_TOP_FLOORPLAN_SCRIPTS) $(L1D_BANK_LEF) $(L1D_BANK_LIB) \
		$(L1D_BANK_VIEWS)/l1d_bank_ff.lib,)

$(L1D_TOP_RESULTS)/2_floorplan.odb: $(L1D_TOP_BUILD)/stamps/floorplan
	@echo "l1d_top: floorplan"
	mkdir -p $(L1D_TOP_RESULTS)
	cp $(L1D_TOP_NETLIST) $(L1D_TOP_RESULTS)/1_2_yosys.v
	cp constraints/l1d_top/flow.sdc $(L1D_TOP_RESULTS)/1_2_yosys.sdc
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

# Stages after placement, each from the saved database of the one before
L1D_TOP_ROUTING_SETTINGS = flow/l1d_top/config.mk flow/l1d_top/routing.mk
L1D_TOP_CTS := $(L1D_TOP_RESULTS)/4_cts.odb
L1D_TOP_GRT := $(L1D_TOP_RESULTS)/5_1_grt.odb
L1D_TOP_ROUTED := $(L1D_TOP_RESULTS)/5_route.odb
L1D_TOP_FINAL_DEF := $(L1D_TOP_RESULTS)/6_final.def
L1D_TOP_GDS := $(L1D_TOP_RESULTS)/6_final.gds

# Clock tree from the repaired placement, then setup and hold repair at SS and FF
$(L1D_TOP_BUILD)/stamps/cts: l1d_top_force | $(L1D_TOP_PLACED)
	@$(call l1d_top_stamp,$(L1D_TOP_PLACED) $(L1D_TOP_ROUTING_SETTINGS) flow/l1d_top/post_cts.tcl $(L1D_TOP_SDC) \
		tools/l1d_top.mk,)

$(L1D_TOP_CTS): $(L1D_TOP_BUILD)/stamps/cts
	@echo "l1d_top: clock tree, log in $(L1D_TOP_BUILD)/cts.log"
	cp $(L1D_TOP_PLACED) $(L1D_TOP_RESULTS)/3_place.odb
	$(L1D_TOP_ORFS) do-cts > $(L1D_TOP_BUILD)/cts.log 2>&1 || { tail -30 $(L1D_TOP_BUILD)/cts.log; exit 1; }

l1d_top_cts: $(L1D_TOP_CTS)

# Global route with repair on the routes, and antenna repair
$(L1D_TOP_BUILD)/stamps/grt: l1d_top_force | $(L1D_TOP_CTS)
	@$(call l1d_top_stamp,$(L1D_TOP_CTS) $(L1D_TOP_RESULTS)/4_cts.sdc $(L1D_TOP_ROUTING_SETTINGS) flow/l1d_top/pre_grt.tcl,)

$(L1D_TOP_GRT): $(L1D_TOP_BUILD)/stamps/grt
	@echo "l1d_top: global route, log in $(L1D_TOP_BUILD)/grt.log"
	$(L1D_TOP_ORFS) do-5_1_grt > $(L1D_TOP_BUILD)/grt.log 2>&1 || { tail -30 $(L1D_TOP_BUILD)/grt.log; exit 1; }

l1d_top_grt: $(L1D_TOP_GRT)

# Detailed route up to M7, antenna repair and filler cells
$(L1D_TOP_BUILD)/stamps/route: l1d_top_force | $(L1D_TOP_GRT)
	@$(call l1d_top_stamp,$(L1D_TOP_GRT) $(L1D_TOP_RESULTS)/5_1_grt.sdc $(L1D_TOP_ROUTING_SETTINGS) \
		flow/l1d_top/post_route.tcl flow/l1d_top/eco_vt.tcl flow/l1d_top/eco_endpoints.txt tools/l1d_top.mk,)

$(L1D_TOP_ROUTED): $(L1D_TOP_BUILD)/stamps/route
	@echo "l1d_top: detailed route, log in $(L1D_TOP_BUILD)/route.log"
	$(L1D_TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(L1D_TOP_BUILD)/route.log 2>&1 \
		|| { tail -30 $(L1D_TOP_BUILD)/route.log; exit 1; }
	@grep -h "Number of violations" $(L1D_TOP_BUILD)/orfs/logs/asap7/l1d_top/base/5_2_route.log | tail -1

l1d_top_route: $(L1D_TOP_ROUTED)

# Final database, DEF, netlist, parasitics and report
$(L1D_TOP_BUILD)/stamps/final: l1d_top_force | $(L1D_TOP_ROUTED)
	@$(call l1d_top_stamp,$(L1D_TOP_ROUTED) $(L1D_TOP_RESULTS)/5_route.sdc $(L1D_TOP_ROUTING_SETTINGS) flow/l1d_top/wire_rc.tcl \
		flow/l1d_top/final_report.tcl flow/l1d_top/slvt_views.tcl,)

$(L1D_TOP_FINAL_DEF): $(L1D_TOP_BUILD)/stamps/final
	@echo "l1d_top: final report, log in $(L1D_TOP_BUILD)/final.log"
	$(L1D_TOP_ORFS) do-finish > $(L1D_TOP_BUILD)/final.log 2>&1 || { tail -30 $(L1D_TOP_BUILD)/final.log; exit 1; }

l1d_top_final: $(L1D_TOP_FINAL_DEF)

# GDS of the top with the bank's own GDS merged in
$(L1D_TOP_BUILD)/stamps/gds: l1d_top_force | $(L1D_TOP_FINAL_DEF)
	@test -f $(L1D_BANK_GDS) || { echo "no bank GDS at $(L1D_BANK_GDS)"; exit 1; }
	@$(call l1d_top_stamp,$(L1D_TOP_FINAL_DEF) $(L1D_BANK_GDS) $(L1D_TOP_ROUTING_SETTINGS),)

$(L1D_TOP_GDS): $(L1D_TOP_BUILD)/stamps/gds
	@echo "l1d_top: GDS, log in $(L1D_TOP_BUILD)/gds.log"
	rm -f $(L1D_TOP_WORK)/objects/asap7/l1d_top/base/klayout.lyt
	$(L1D_TOP_ORFS) do-gds > $(L1D_TOP_BUILD)/gds.log 2>&1 || { tail -30 $(L1D_TOP_BUILD)/gds.log; exit 1; }

l1d_top_gds: $(L1D_TOP_GDS)

# Parasitics of the final layout from OpenROAD's extractor, which sign-off runs too. The layout tool's own
# extraction reads long wires lighter, by up to 37 ps of setup slack at SS (runs/l1d_top_correlation.rst).
L1D_TOP_EXTRACT_EXE ?= openroad
L1D_TOP_FINAL_SPEF := $(L1D_TOP_RESULTS)/6_final_rcx.spef

$(L1D_TOP_BUILD)/stamps/final_spef: l1d_top_force | $(L1D_TOP_FINAL_DEF)
	@$(call l1d_top_stamp,$(L1D_TOP_FINAL_DEF) flow/l1d_top/extract_routed.tcl,)

$(L1D_TOP_FINAL_SPEF): $(L1D_TOP_BUILD)/stamps/final_spef
	@echo "l1d_top: routed parasitics, log in $(L1D_TOP_BUILD)/logs/extract_routed.log"
	@mkdir -p $(L1D_TOP_BUILD)/logs
	L1D_TOP_SPEF=$@ $(L1D_TOP_ORFS) run RUN_SCRIPT=$(abspath flow/l1d_top/extract_routed.tcl) \
		OPENROAD_EXE=$(shell command -v $(L1D_TOP_EXTRACT_EXE)) > $(L1D_TOP_BUILD)/logs/extract_routed.log 2>&1 \
		|| { tail -30 $(L1D_TOP_BUILD)/logs/extract_routed.log; exit 1; }

# Setup and hold at SS and at FF, each corner in a session of its own, on the global routes and on the extracted
# final layout
L1D_TOP_ROUTED_REPORTS := $(foreach stage,grt final,$(foreach corner,slow fast,$(L1D_TOP_BUILD)/reports/$(stage)_func_$(corner).txt))

$(L1D_TOP_BUILD)/stamps/routed_timing: l1d_top_force | $(L1D_TOP_FINAL_SPEF)
	@$(call l1d_top_stamp,$(L1D_TOP_GRT) $(L1D_TOP_RESULTS)/6_final.odb $(L1D_TOP_FINAL_SPEF) $(L1D_TOP_SDC) \
		flow/l1d_top/report_stage.tcl flow/l1d_top/slvt_views.tcl,)

$(L1D_TOP_BUILD)/reports/grt_func_%.txt: $(L1D_TOP_BUILD)/stamps/routed_timing
	@mkdir -p $(@D) $(L1D_TOP_BUILD)/logs
	L1D_TOP_STAGE=5_1_grt L1D_TOP_CORNER=$* L1D_TOP_REPORT=$(abspath $@) $(L1D_TOP_ORFS) run \
		RUN_SCRIPT=$(abspath flow/l1d_top/report_stage.tcl) > $(L1D_TOP_BUILD)/logs/grt_timing_$*.log 2>&1 \
		|| { tail -30 $(L1D_TOP_BUILD)/logs/grt_timing_$*.log; exit 1; }

$(L1D_TOP_BUILD)/reports/final_func_%.txt: $(L1D_TOP_BUILD)/stamps/routed_timing
	@mkdir -p $(@D) $(L1D_TOP_BUILD)/logs
	L1D_TOP_STAGE=6_final L1D_TOP_CORNER=$* L1D_TOP_SPEF=$(abspath $(L1D_TOP_FINAL_SPEF)) L1D_TOP_REPORT=$(abspath $@) \
		$(L1D_TOP_ORFS) run RUN_SCRIPT=$(abspath flow/l1d_top/report_stage.tcl) \
		> $(L1D_TOP_BUILD)/logs/final_timing_$*.log 2>&1 || { tail -30 $(L1D_TOP_BUILD)/logs/final_timing_$*.log; exit 1; }

# Check the final reports' setup and hold WNS, each of which must be there and not negative:
# $(call l1d_top_slack_check,REPORTS)
l1d_top_slack_check = awk '/^(setup|hold) wns -?[0-9.]+ ps$$/ { found++; if ($$3 < 0) { print FILENAME ": " $$0; missed = 1 } } \
	END { if (found != 2 * (ARGC - 1)) { print "a report lacks its setup or hold WNS"; missed = 1 } exit missed }' $(1)

# Fail where the final layout misses setup or hold on these parasitics, before sign-off does
l1d_top_routed_timing: $(L1D_TOP_ROUTED_REPORTS)
	@for report in $^; do echo "$$report"; sed -n '2,7p' $$report; done
	@$(call l1d_top_slack_check,$(filter %/final_func_slow.txt %/final_func_fast.txt,$^)) \
		|| { echo "l1d_top: the final layout misses timing"; exit 1; }

# Slack check on a report that misses setup and on one without its hold line, which must both fail
l1d_top_routed_check_bad:
	@mkdir -p $(L1D_TOP_BUILD)/bad
	@printf 'stage 6_final, corner slow\nsetup wns -8.8 ps\nhold wns 31.6 ps\n' > $(L1D_TOP_BUILD)/bad/final_func_slow.txt
	@printf 'stage 6_final, corner fast\nsetup wns 186.7 ps\n' > $(L1D_TOP_BUILD)/bad/final_func_fast.txt
	@for report in $(L1D_TOP_BUILD)/bad/final_func_slow.txt $(L1D_TOP_BUILD)/bad/final_func_fast.txt; do \
		if $(call l1d_top_slack_check,$$report); then echo "the slack check passed $$report"; exit 1; \
		else echo "the slack check failed $$report, as it must"; fi; done

# Picture of the routed top
$(L1D_TOP_BUILD)/stamps/routed_image: l1d_top_force | $(L1D_TOP_FINAL_DEF)
	@$(call l1d_top_stamp,$(L1D_TOP_FINAL_DEF) flow/l1d_top/save_image.tcl,)

$(L1D_TOP_BUILD)/l1d_top_routed.png: $(L1D_TOP_BUILD)/stamps/routed_image
	@echo "l1d_top: routed picture"
	QT_QPA_PLATFORM=offscreen L1D_TOP_DEF=$(L1D_TOP_FINAL_DEF) L1D_TOP_IMAGE=$(abspath $@) \
		$(L1D_TOP_ORFS) run RUN_SCRIPT=$(abspath flow/l1d_top/save_image.tcl) OPENROAD_EXE=$(shell command -v $(PICTURE_EXE)) \
		> $(L1D_TOP_BUILD)/routed_image.log 2>&1 || { tail -30 $(L1D_TOP_BUILD)/routed_image.log; exit 1; }

doc/images/l1d_top_routed.png: $(L1D_TOP_BUILD)/l1d_top_routed.png
	cp $< $@

l1d_top_routed_image: doc/images/l1d_top_routed.png

# Bump feed points for sign-off's power sources, from the routed grid
signoff/l1d_top_bumps.toml: $(L1D_TOP_FINAL_DEF) scripts/bump_sources.py
	$(PYTHON) scripts/bump_sources.py $< $@

l1d_top_bumps: signoff/l1d_top_bumps.toml
