# l1d_top revision 2, an ECO on the routed 1.0 top

include tools/l1d_top_rev2.mk

L1D_REV2_BUILD ?= build/l1d_top_rev2
L1D_REV2_SOURCES := $(L1D_REV2_BUILD)/src
# Revision 2's patches, then those of the bank ECO, which the revised top reads as its level below
L1D_REV2_PATCHES := eco/l1d_top_rev2_rtl.patch $(wildcard eco/l1d_top_rev2_tb.patch) eco/l1d_top_rev2_gate_tb.patch \
	eco/l1d_bank_eco_rtl.patch $(wildcard eco/l1d_bank_eco_tb.patch)
L1D_REV2_NETLIST := $(L1D_REV2_BUILD)/synth/l1d_top.v
L1D_REV2_RTL = $(addprefix $(L1D_REV2_SOURCES)/,$(L1D_TOP_RTL))
L1D_REV2_PATCH_RTL := $(sort $(wildcard eco/patch/*.v))
L1D_REV2_PATCH_TCL := $(L1D_REV2_BUILD)/patch/l1d_rev2_patch.tcl

# The stock flow in a work folder of its own, on the top's settings
L1D_REV2_WORK := $(abspath $(L1D_REV2_BUILD)/orfs)
L1D_REV2_RESULTS := $(L1D_REV2_WORK)/results/asap7/l1d_top/base
L1D_REV2_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/l1d_top/config.mk) WORK_HOME=$(L1D_REV2_WORK) \
	NUM_CORES=$(L1D_TOP_THREADS) L1D_BANK_VIEWS=$(L1D_BANK_VIEWS) L1D_TOP_NETLIST=$(L1D_REV2_NETLIST) \
	L1D_BANK_GDS=$(L1D_BANK_GDS) DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*'
L1D_REV2_FINAL_DEF := $(L1D_REV2_RESULTS)/6_final.def
L1D_REV2_GDS := $(L1D_REV2_RESULTS)/6_final.gds

.PHONY: l1d_top_rev2_sources l1d_top_rev2_synth l1d_top_rev2_patch l1d_top_rev2_eco l1d_top_rev2_final \
	l1d_top_rev2_gds l1d_top_rev2_bench

# Patched copies of the RTL, testbench and model; the checkout is never patched
$(L1D_REV2_BUILD)/stamps/sources: l1d_top_force
	@$(call l1d_top_stamp,$(L1D_REV2_PATCHES) $(sort $(wildcard rtl/*/*.v rtl/lib/*.vh tb/*.sv tb/*/*.sv tb/macros/*.v model/*.sv)),$(L1D_REV2_PATCHES))

$(L1D_REV2_SOURCES)/applied: $(L1D_REV2_BUILD)/stamps/sources
	@echo "l1d_top revision 2: patched sources in $(L1D_REV2_SOURCES)"
	rm -rf $(L1D_REV2_SOURCES)
	mkdir -p $(L1D_REV2_SOURCES)
	cp -r rtl tb model $(L1D_REV2_SOURCES)/
	for patch in $(L1D_REV2_PATCHES); do \
		patch -p1 -s -d $(L1D_REV2_SOURCES) --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

l1d_top_rev2_sources: $(L1D_REV2_SOURCES)/applied

$(L1D_REV2_SOURCES)/tb/gate/store_stalls_top_tb.sv: $(L1D_REV2_SOURCES)/applied

# Synthesis of the patched top, the reference of equivalence
$(L1D_REV2_BUILD)/stamps/synth: l1d_top_force | $(L1D_REV2_SOURCES)/applied
	@$(call l1d_top_stamp,$(L1D_REV2_RTL) $(L1D_TOP_SDC) $(L1D_BANK_LIB) tools/synth_l1d_top.tcl,$(L1D_REV2_RTL))

$(L1D_REV2_NETLIST): $(L1D_REV2_BUILD)/stamps/synth
	@echo "l1d_top revision 2: synthesis of the patched RTL"
	$(call synthesize_top,$(L1D_REV2_BUILD)/synth,$(L1D_TOP_SS_LIBS) $(L1D_BANK_LIB),$(L1D_TOP_LEFS) $(L1D_BANK_LEF),$(L1D_REV2_RTL),$(L1D_REV2_SOURCES)/rtl/lib,$(L1D_TOP_THREADS)) \
		> $(L1D_REV2_BUILD)/synth.log 2>&1 || { tail -20 $(L1D_REV2_BUILD)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(L1D_REV2_BUILD)/synth.log || true

l1d_top_rev2_synth: $(L1D_REV2_NETLIST)

# The patch logic alone, as lists of cells for the ECO stage
$(L1D_REV2_BUILD)/stamps/patch: l1d_top_force
	@$(call l1d_top_stamp,$(L1D_REV2_PATCH_RTL) constraints/l1d_top_rev2/patch.sdc tools/synth_l1d_rev2_patch.tcl \
		scripts/eco_patch_netlist.py,$(L1D_REV2_PATCH_RTL))

$(L1D_REV2_PATCH_TCL): $(L1D_REV2_BUILD)/stamps/patch
	@echo "l1d_top revision 2: synthesis of the patch logic"
	$(call synthesize_rev2_patch,$(L1D_REV2_BUILD)/patch,$(L1D_TOP_SS_LIBS),$(L1D_TOP_LEFS),$(L1D_REV2_PATCH_RTL)) \
		> $(L1D_REV2_BUILD)/patch.log 2>&1 || { tail -20 $(L1D_REV2_BUILD)/patch.log; exit 1; }
	@grep -h "FLOW-040" $(L1D_REV2_BUILD)/patch.log || true
	$(PYTHON) scripts/eco_patch_netlist.py $(L1D_REV2_BUILD)/patch/l1d_rev2_patch.v $@

l1d_top_rev2_patch: $(L1D_REV2_PATCH_TCL)

# The ECO stage on the routed 1.0 top
$(L1D_REV2_BUILD)/stamps/eco: l1d_top_force | $(L1D_TOP_FINAL_DEF) $(L1D_REV2_PATCH_TCL)
	@$(call l1d_top_stamp,$(L1D_TOP_RESULTS)/6_final.odb $(L1D_TOP_RESULTS)/6_final.sdc $(L1D_REV2_PATCH_TCL) \
		flow/l1d_top_rev2/eco.tcl $(L1D_TOP_ROUTING_SETTINGS),)

$(L1D_REV2_RESULTS)/6_1_fill.odb: $(L1D_REV2_BUILD)/stamps/eco
	@echo "l1d_top revision 2: ECO, log in $(L1D_REV2_BUILD)/eco.log"
	mkdir -p $(L1D_REV2_RESULTS)
	cp $(L1D_TOP_RESULTS)/6_final.odb $(L1D_REV2_RESULTS)/release_1_0.odb
	cp $(L1D_TOP_RESULTS)/6_final.sdc $(L1D_REV2_RESULTS)/release_1_0.sdc
	L1D_REV2_START=release_1_0 L1D_REV2_PATCH_TCL=$(abspath $(L1D_REV2_PATCH_TCL)) \
		$(L1D_REV2_ORFS) run RUN_SCRIPT=$(abspath flow/l1d_top_rev2/eco.tcl) > $(L1D_REV2_BUILD)/eco.log 2>&1 \
		|| { tail -30 $(L1D_REV2_BUILD)/eco.log; exit 1; }
	@grep -E "^(cells added|cells removed|nets rerouted|patch:)" $(L1D_REV2_BUILD)/eco.log

l1d_top_rev2_eco: $(L1D_REV2_RESULTS)/6_1_fill.odb

# Final database, DEF, netlist and report, then the GDS with the banks merged
$(L1D_REV2_BUILD)/stamps/final: l1d_top_force | $(L1D_REV2_RESULTS)/6_1_fill.odb
	@$(call l1d_top_stamp,$(L1D_REV2_RESULTS)/6_1_fill.odb flow/l1d_top/wire_rc.tcl flow/l1d_top/final_report.tcl \
		flow/l1d_top/slvt_views.tcl,)

$(L1D_REV2_FINAL_DEF): $(L1D_REV2_BUILD)/stamps/final
	@echo "l1d_top revision 2: final report, log in $(L1D_REV2_BUILD)/final.log"
	$(L1D_REV2_ORFS) do-6_report > $(L1D_REV2_BUILD)/final.log 2>&1 || { tail -30 $(L1D_REV2_BUILD)/final.log; exit 1; }

l1d_top_rev2_final: $(L1D_REV2_FINAL_DEF)

# The banks merged into the GDS are those of the bank ECO, whose abstract is the 1.0 bank's
L1D_REV2_BANK_GDS = $(abspath $(BANK_ECO_GDS))

$(L1D_REV2_BUILD)/stamps/gds: l1d_top_force | $(L1D_REV2_FINAL_DEF) $(BANK_ECO_GDS)
	@$(call l1d_top_stamp,$(L1D_REV2_FINAL_DEF) $(L1D_REV2_BANK_GDS) $(L1D_TOP_ROUTING_SETTINGS),)

$(L1D_REV2_GDS): $(L1D_REV2_BUILD)/stamps/gds
	@echo "l1d_top revision 2: GDS, log in $(L1D_REV2_BUILD)/gds.log"
	rm -f $(L1D_REV2_WORK)/objects/asap7/l1d_top/base/klayout.lyt
	$(L1D_REV2_ORFS) L1D_BANK_GDS=$(L1D_REV2_BANK_GDS) do-gds > $(L1D_REV2_BUILD)/gds.log 2>&1 \
		|| { tail -30 $(L1D_REV2_BUILD)/gds.log; exit 1; }

l1d_top_rev2_gds: $(L1D_REV2_GDS)

# Parasitics of the revised layout from OpenROAD's extractor, as for 1.0, and setup and hold at SS and FF,
# each corner in a session of its own
L1D_REV2_FINAL_SPEF := $(L1D_REV2_RESULTS)/6_final_rcx.spef
L1D_REV2_REPORTS := $(foreach corner,slow fast,$(L1D_REV2_BUILD)/reports/final_func_$(corner).txt)

.PHONY: l1d_top_rev2_timing

$(L1D_REV2_BUILD)/stamps/final_spef: l1d_top_force | $(L1D_REV2_FINAL_DEF)
	@$(call l1d_top_stamp,$(L1D_REV2_FINAL_DEF) flow/l1d_top/extract_routed.tcl,)

$(L1D_REV2_FINAL_SPEF): $(L1D_REV2_BUILD)/stamps/final_spef
	@echo "l1d_top revision 2: routed parasitics, log in $(L1D_REV2_BUILD)/logs/extract_routed.log"
	@mkdir -p $(L1D_REV2_BUILD)/logs
	L1D_TOP_SPEF=$@ $(L1D_REV2_ORFS) run RUN_SCRIPT=$(abspath flow/l1d_top/extract_routed.tcl) \
		OPENROAD_EXE=$(shell command -v $(L1D_TOP_EXTRACT_EXE)) > $(L1D_REV2_BUILD)/logs/extract_routed.log 2>&1 \
		|| { tail -30 $(L1D_REV2_BUILD)/logs/extract_routed.log; exit 1; }

$(L1D_REV2_BUILD)/stamps/timing: l1d_top_force | $(L1D_REV2_FINAL_SPEF)
	@$(call l1d_top_stamp,$(L1D_REV2_RESULTS)/6_final.odb $(L1D_REV2_FINAL_SPEF) $(L1D_TOP_SDC) \
		flow/l1d_top/report_stage.tcl flow/l1d_top/slvt_views.tcl,)

$(L1D_REV2_BUILD)/reports/final_func_%.txt: $(L1D_REV2_BUILD)/stamps/timing
	@mkdir -p $(@D) $(L1D_REV2_BUILD)/logs
	L1D_TOP_STAGE=6_final L1D_TOP_CORNER=$* L1D_TOP_SPEF=$(abspath $(L1D_REV2_FINAL_SPEF)) L1D_TOP_REPORT=$(abspath $@) \
		$(L1D_REV2_ORFS) run RUN_SCRIPT=$(abspath flow/l1d_top/report_stage.tcl) \
		> $(L1D_REV2_BUILD)/logs/final_timing_$*.log 2>&1 || { tail -30 $(L1D_REV2_BUILD)/logs/final_timing_$*.log; exit 1; }

# Fail where the revised layout misses setup or hold on these parasitics, before sign-off does
l1d_top_rev2_timing: $(L1D_REV2_REPORTS)
	@for report in $^; do echo "$$report"; sed -n '2,7p' $$report; done
	@$(call l1d_top_slack_check,$^) || { echo "l1d_top revision 2: the revised layout misses timing"; exit 1; }

# DRC windows that hold the new cells and the rerouted wires of the revision
L1D_REV2_WINDOWS := $(L1D_REV2_BUILD)/eco_windows.txt

.PHONY: l1d_top_rev2_windows drc_rev2_probe drc_rev2_windows

$(L1D_REV2_WINDOWS): $(L1D_REV2_FINAL_DEF) scripts/eco_windows.py
	$(PYTHON) scripts/eco_windows.py $(L1D_REV2_RESULTS)/rev2_changes.txt $(L1D_REV2_FINAL_DEF) --out $@

l1d_top_rev2_windows: $(L1D_REV2_WINDOWS)

# Windows that each seed would draw on the revised top, read from the clipped windows of a drc run stopped before
# its deck runs, against the changed windows
DRC_REV2_PROBE_SEEDS ?= 1 2 3 4
DRC_REV2_PROBE_OUT ?= build/drc_rev2_probe

drc_rev2_probe: $(L1D_REV2_WINDOWS)
	@mkdir -p $(DRC_REV2_PROBE_OUT)
	@for seed in $(DRC_REV2_PROBE_SEEDS); do \
		out=$(DRC_REV2_PROBE_OUT)/seed$$seed; rm -rf $$out; \
		signoff run $(SIGNOFF_TOP_CONFIG) --only drc --seed $$seed -j 1 --out $$out > $$out.log 2>&1 & run=$$!; \
		waited=0; \
		until [ -f $$out/report.json ] || [ $$(ls $$out/drc/window*.log.cmd 2>/dev/null | wc -l) -gt 0 ]; do \
			sleep 5; waited=$$((waited + 5)); \
			if [ $$waited -ge 1800 ]; then echo "drc probe: seed $$seed clipped no window in 1800 s"; break; fi; \
		done; \
		pkill -f -- "--out $$out\b"; kill $$run 2>/dev/null; wait $$run 2>/dev/null; \
		$(PYTHON_EXE) scripts/drc_windows.py --list --changes $(L1D_REV2_WINDOWS) $$out | grep -v ': [0-9]*,[0-9]* ' \
			|| exit 1; \
	done

# Changed windows drawn by the revised top's whole run and by further draws (signoff run ... --only drc --seed N
# --out build/drc_top_rev2_seedN)
DRC_REV2_RUNS ?= $(SIGNOFF_TOP_OUT) $(sort $(wildcard build/drc_top_rev2_seed*))

drc_rev2_windows: $(L1D_REV2_WINDOWS)
	@mkdir -p $(DRC_WINDOWS_OUT)
	@$(PYTHON_EXE) scripts/drc_windows.py --changes $(L1D_REV2_WINDOWS) $(DRC_REV2_RUNS) > $(DRC_WINDOWS_OUT)/top_rev2.txt; \
		status=$$?; cat $(DRC_WINDOWS_OUT)/top_rev2.txt; exit $$status

# Bad cases: each list of changes in tests/cases/eco_windows_bad must stop the window list with the message that
# expected_failures gives, and a window list with an unread line must stop the tally
.PHONY: eco_windows_bad

eco_windows_bad:
	@mkdir -p $(L1D_REV2_BUILD)/bad
	@cases=tests/cases/eco_windows_bad; \
	$(PYTHON) scripts/eco_windows.py $$cases/good.txt $$cases/tiny.def --out $(L1D_REV2_BUILD)/bad/good.txt \
		|| { echo "eco windows: the good case failed"; exit 1; }; \
	while read -r name message; do \
		result=$(L1D_REV2_BUILD)/bad/$$name.log; \
		if $(PYTHON) scripts/eco_windows.py $$cases/$$name.txt $$cases/tiny.def --out $(L1D_REV2_BUILD)/bad/$$name.txt \
			> $$result 2>&1; then cat $$result; echo "eco windows: the bad case $$name passed"; exit 1; fi; \
		grep -qF "$$message" $$result || { cat $$result; echo "eco windows: $$name did not fail with '$$message'"; exit 1; }; \
		echo "eco windows: $$name failed ($$message), as it must"; \
	done < $$cases/expected_failures; \
	result=$(L1D_REV2_BUILD)/bad/unread_window.log; \
	if $(PYTHON_EXE) scripts/drc_windows.py --changes $$cases/unread_window.txt $$cases > $$result 2>&1; then \
		cat $$result; echo "drc windows: the bad window list passed"; exit 1; fi; \
	grep -qF "unread line: 3;5 cells" $$result || { cat $$result; echo "drc windows: the bad window list failed otherwise"; exit 1; }; \
	echo "drc windows: the bad window list failed (unread line), as it must"

# The testbench's runs on the patched RTL, as sign-off runs them (eco/l1d_top_rev2.json)
L1D_REV2_TB_SOURCES = $(addprefix $(L1D_REV2_SOURCES)/,model/l1d_model.sv tb/l1d_tb_pkg.sv tb/l1d_tb_core.sv \
	tb/l1d_tb_l2.sv tb/l1d_tb_ahb.sv tb/l1d_tb_tap.sv tb/l1d_tb.sv)
L1D_REV2_TB_RUNS = $(shell sed 's/ /@/g' eco/l1d_top_rev2_runs.txt)

l1d_top_rev2_bench: $(L1D_REV2_SOURCES)/applied
	$(MAKE) --no-print-directory bench TB_RTL_DIR=$(L1D_REV2_SOURCES)/rtl TB_BUILD=$(L1D_REV2_BUILD)/tb \
		TB_SOURCES="$(L1D_REV2_TB_SOURCES)" TB_RUNS="$(L1D_REV2_TB_RUNS)"

# Picture of the revised top's south strip with the ECO cells highlighted. The highlight needs the GUI, which runs
# offscreen.
L1D_REV2_IMAGE_AREA ?= 325 0 450 20
L1D_REV2_IMAGE := $(L1D_REV2_BUILD)/l1d_top_rev2_eco.png

.PHONY: l1d_top_rev2_image

$(L1D_REV2_IMAGE): $(L1D_REV2_FINAL_DEF) $(L1D_REV2_RESULTS)/rev2_changes.txt flow/l1d_top_rev2/save_image.tcl
	@echo "l1d_top revision 2: picture of the ECO cells"
	QT_QPA_PLATFORM=offscreen L1D_TOP_DEF=$(L1D_REV2_FINAL_DEF) L1D_REV2_IMAGE=$(abspath $@) \
		L1D_REV2_CHANGES=$(L1D_REV2_RESULTS)/rev2_changes.txt L1D_REV2_IMAGE_AREA="$(L1D_REV2_IMAGE_AREA)" \
		$(L1D_REV2_ORFS) run RUN_SCRIPT=$(abspath flow/l1d_top_rev2/save_image.tcl) OR_ARGS=-gui \
		OPENROAD_EXE=$(shell command -v $(PICTURE_EXE)) > $(L1D_REV2_BUILD)/image.log 2>&1 \
		|| { tail -30 $(L1D_REV2_BUILD)/image.log; exit 1; }

doc/images/l1d_top_rev2_eco.png: $(L1D_REV2_IMAGE)
	cp $< $@

l1d_top_rev2_image: doc/images/l1d_top_rev2_eco.png
