# l1d_bank ECO on the routed 1.0 bank: the fill merge held at its last read

include tools/l1d_bank_eco.mk

BANK_ECO ?= build/l1d_bank_eco
BANK_ECO_KEYS := $(BANK_ECO)/keys
BANK_ECO_LOGS := $(BANK_ECO)/logs
BANK_ECO_REPORTS := $(BANK_ECO)/reports
BANK_ECO_WORK := $(abspath $(BANK_ECO)/orfs)
BANK_ECO_RESULTS := $(BANK_ECO_WORK)/results/asap7/l1d_bank/base
BANK_ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(BANK_CONFIG) \
	WORK_HOME=$(BANK_ECO_WORK) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(NUM_CORES)

# The patched bank RTL, in the patched sources that the revised top also reads
BANK_ECO_RTL = $(addprefix $(L1D_REV2_SOURCES)/,$(BANK_RTL))
BANK_ECO_PATCH_RTL := $(sort $(wildcard eco/bank_patch/*.v))
BANK_ECO_PATCH_TCL := $(BANK_ECO)/patch/l1d_bank_eco_patch.tcl
BANK_ECO_NETLIST := $(BANK_ECO)/l1d_bank_final.v
BANK_ECO_DEF := $(BANK_ECO)/l1d_bank_final.def
BANK_ECO_GDS := $(BANK_ECO)/l1d_bank_final.gds
BANK_ECO_VIEWS := $(BANK_ECO)/abstract

.PHONY: l1d_bank_eco_synth l1d_bank_eco_patch l1d_bank_eco_run l1d_bank_eco_final l1d_bank_eco_abstract \
	l1d_bank_eco_windows

# Synthesis of the patched RTL, the reference of equivalence
$(BANK_ECO_KEYS)/synth: FORCE | $(L1D_REV2_SOURCES)/applied
	$(call refresh_key,$(BANK_ECO_RTL) $(L1D_REV2_SOURCES)/rtl/lib/l1d_config.vh $(BANK_SDCS) tools/synth_l1d_bank.tcl,$(BANK_SLOW_LIBS) $(BANK_LEFS))

$(BANK_ECO)/synth/l1d_bank.v: $(BANK_ECO_KEYS)/synth
	@mkdir -p $(BANK_ECO_LOGS) $(@D)
	@rm -f $@
	@echo "bank ECO: synthesis of the patched RTL, log in $(BANK_ECO_LOGS)/synth.log"
	$(call synthesize_bank,$(@D),$(BANK_SLOW_LIBS),$(BANK_LEFS),$(BANK_ECO_RTL),$(L1D_REV2_SOURCES)/rtl/lib,) \
		> $(BANK_ECO_LOGS)/synth.log 2>&1 || { tail -20 $(BANK_ECO_LOGS)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area)" $(BANK_ECO_LOGS)/synth.log

l1d_bank_eco_synth: $(BANK_ECO)/synth/l1d_bank.v

# The patch logic alone, as lists of cells for the ECO stage
$(BANK_ECO_KEYS)/patch: FORCE
	$(call refresh_key,$(BANK_ECO_PATCH_RTL) constraints/l1d_bank_eco/patch.sdc tools/synth_l1d_bank_eco_patch.tcl \
		scripts/eco_patch_netlist.py,$(BANK_SLOW_LIBS) $(BANK_LEFS))

$(BANK_ECO_PATCH_TCL): $(BANK_ECO_KEYS)/patch
	@mkdir -p $(BANK_ECO_LOGS)
	@echo "bank ECO: synthesis of the patch logic"
	$(call synthesize_bank_eco_patch,$(@D),$(BANK_SLOW_LIBS),$(BANK_LEFS),$(BANK_ECO_PATCH_RTL)) \
		> $(BANK_ECO_LOGS)/patch.log 2>&1 || { tail -20 $(BANK_ECO_LOGS)/patch.log; exit 1; }
	$(PYTHON) scripts/eco_patch_netlist.py $(@D)/l1d_bank_eco_patch.v $@

l1d_bank_eco_patch: $(BANK_ECO_PATCH_TCL)

# The ECO stage on the routed 1.0 bank
$(BANK_ECO_KEYS)/eco: $(BANK_RESULTS)/6_final.odb $(BANK_ECO_PATCH_TCL) FORCE
	$(call refresh_key,$(BANK_RESULTS)/6_final.odb $(BANK_RESULTS)/6_final.sdc $(BANK_ECO_PATCH_TCL) \
		flow/l1d_bank_eco/eco.tcl flow/l1d_bank/config.mk,$(OPENROAD_EXE))

$(BANK_ECO_RESULTS)/6_1_fill.odb: $(BANK_ECO_KEYS)/eco
	@mkdir -p $(BANK_ECO_RESULTS) $(BANK_ECO_LOGS)
	@rm -f $@
	cp $(BANK_RESULTS)/6_final.odb $(BANK_ECO_RESULTS)/release_1_0.odb
	cp $(BANK_RESULTS)/6_final.sdc $(BANK_ECO_RESULTS)/release_1_0.sdc
	@echo "bank ECO: ECO stage, log in $(BANK_ECO_LOGS)/eco.log"
	L1D_BANK_ECO_START=release_1_0 L1D_BANK_ECO_PATCH_TCL=$(abspath $(BANK_ECO_PATCH_TCL)) \
		$(BANK_ECO_ORFS) run RUN_SCRIPT=$(abspath flow/l1d_bank_eco/eco.tcl) > $(BANK_ECO_LOGS)/eco.log 2>&1 \
		|| { tail -30 $(BANK_ECO_LOGS)/eco.log; exit 1; }
	@grep -E "^(cells added|cells removed|nets rerouted|patch:|repair:)" $(BANK_ECO_LOGS)/eco.log | cut -c1-200

l1d_bank_eco_run: $(BANK_ECO_RESULTS)/6_1_fill.odb

# Final database and report, GDS, DEF and netlist
$(BANK_ECO_RESULTS)/6_final.odb: $(BANK_ECO_RESULTS)/6_1_fill.odb
	@rm -f $@
	@mkdir -p $(BANK_ECO_REPORTS)
	@echo "bank ECO: final report, log in $(BANK_ECO_LOGS)/final.log"
	$(BANK_ECO_ORFS) do-6_report > $(BANK_ECO_LOGS)/final.log 2>&1 || { tail -30 $(BANK_ECO_LOGS)/final.log; exit 1; }
	@$(call bank_report,$@,final,extracted)

$(BANK_ECO_RESULTS)/6_final.odb: BANK_LOGS = $(BANK_ECO_LOGS)
$(BANK_ECO_RESULTS)/6_final.odb: BANK_REPORTS = $(BANK_ECO_REPORTS)

$(BANK_ECO_GDS): $(BANK_ECO_RESULTS)/6_final.odb
	@echo "bank ECO: GDS, log in $(BANK_ECO_LOGS)/gds.log"
	$(BANK_ECO_ORFS) do-gds > $(BANK_ECO_LOGS)/gds.log 2>&1 || { tail -30 $(BANK_ECO_LOGS)/gds.log; exit 1; }
	cp $(BANK_ECO_RESULTS)/6_final.gds $@

$(BANK_ECO_DEF): $(BANK_ECO_RESULTS)/6_final.odb
	BANK_DB=$< BANK_DEF=$@ $(call layout_session,flow/l1d_bank/write_def.tcl) > $(BANK_ECO_LOGS)/final_def.log 2>&1

$(BANK_ECO_NETLIST): $(BANK_ECO_RESULTS)/6_final.odb
	BANK_DB=$< BANK_NETLIST=$@ $(call layout_session,flow/l1d_bank/write_netlist.tcl) \
		> $(BANK_ECO_LOGS)/final_netlist.log 2>&1

l1d_bank_eco_final: $(BANK_ECO_GDS) $(BANK_ECO_DEF) $(BANK_ECO_NETLIST)

# Abstract of the patched bank for the top, as the 1.0 bank's is made
$(BANK_ECO_KEYS)/abstract: $(BANK_ECO_RESULTS)/6_final.odb FORCE
	$(call refresh_key,$< $(BANK_ABSTRACT_SDCS) flow/l1d_bank/abstract.tcl flow/l1d_bank/abstract_lef.tcl scripts/segment_supply_pins.py,$(BANK_PIN_SEGMENT_FIRST) $(BANK_PIN_SEGMENT_PITCH) $(foreach corner,$(BANK_CORNERS),$(BANK_LIBS_$(corner))))

$(BANK_ECO_VIEWS)/l1d_bank.lef: $(BANK_ECO_KEYS)/abstract
	@mkdir -p $(@D)
	BANK_DB=$(BANK_ECO_RESULTS)/6_final.odb BANK_LEF=$@.whole \
		$(call layout_session,flow/l1d_bank/abstract_lef.tcl) > $(BANK_ECO_LOGS)/abstract_lef.log 2>&1
	$(PYTHON) scripts/segment_supply_pins.py $@.whole $@.new --layer M6 --nets VDD,VSS \
		--first $(BANK_PIN_SEGMENT_FIRST) --pitch $(BANK_PIN_SEGMENT_PITCH)
	mv $@.new $@

$(BANK_ECO_VIEWS)/l1d_bank_%.lib: $(BANK_ECO_KEYS)/abstract
	@mkdir -p $(@D)
	BANK_DB=$(BANK_ECO_RESULTS)/6_final.odb BANK_STAGE=final BANK_CORNER=$* BANK_VIEW=$@.new BANK_LIBS="$(BANK_LIBS_$*)" \
		BANK_SDC=constraints/l1d_bank/abstract.sdc \
		$(call layout_session,flow/l1d_bank/abstract.tcl) > $(BANK_ECO_LOGS)/abstract_$*.log 2>&1
	mv $@.new $@
	@grep "^abstract:" $(BANK_ECO_LOGS)/abstract_$*.log

l1d_bank_eco_abstract: $(BANK_ECO_VIEWS)/l1d_bank.lef $(foreach corner,$(BANK_CORNERS),$(BANK_ECO_VIEWS)/l1d_bank_$(corner).lib)

# Picture of the bank ECO's cells beside the merge count. The highlight needs the GUI, which runs offscreen.
BANK_ECO_IMAGE_AREA ?= 26 58 46 74
BANK_ECO_IMAGE := $(BANK_ECO)/l1d_bank_eco.png

.PHONY: l1d_bank_eco_image

$(BANK_ECO_IMAGE): $(BANK_ECO_DEF) $(BANK_ECO_RESULTS)/eco_changes.txt flow/l1d_bank_eco/save_image.tcl
	@echo "bank ECO: picture of the ECO cells"
	QT_QPA_PLATFORM=offscreen L1D_BANK_ECO_DEF=$(abspath $(BANK_ECO_DEF)) L1D_BANK_ECO_IMAGE=$(abspath $@) \
		L1D_BANK_ECO_CHANGES=$(BANK_ECO_RESULTS)/eco_changes.txt L1D_BANK_ECO_IMAGE_AREA="$(BANK_ECO_IMAGE_AREA)" \
		$(BANK_ECO_ORFS) run RUN_SCRIPT=$(abspath flow/l1d_bank_eco/save_image.tcl) OR_ARGS=-gui \
		OPENROAD_EXE=$(shell command -v $(PICTURE_EXE)) > $(BANK_ECO_LOGS)/image.log 2>&1 \
		|| { tail -30 $(BANK_ECO_LOGS)/image.log; exit 1; }

doc/images/l1d_bank_eco.png: $(BANK_ECO_IMAGE)
	cp $< $@

l1d_bank_eco_image: doc/images/l1d_bank_eco.png

# DRC windows that hold the bank ECO's new cells and rerouted wires, the windows that each seed would draw on the
# bank ECO (read from the clipped windows of a drc run stopped before its deck runs), and those drawn by the bank
# ECO's whole run and by further draws (signoff run signoff/l1d_bank_eco.toml --only drc --seed N
# --out build/drc_bank_eco_seedN)
BANK_ECO_WINDOWS := $(BANK_ECO)/eco_windows.txt
DRC_BANK_ECO_PROBE_SEEDS ?= 1 2 3 4
DRC_BANK_ECO_PROBE_OUT ?= build/drc_bank_eco_probe
DRC_BANK_ECO_RUNS ?= $(SIGNOFF_BANK_OUT) $(sort $(wildcard build/drc_bank_eco_seed*))

.PHONY: drc_bank_eco_probe drc_bank_eco_windows

$(BANK_ECO_WINDOWS): $(BANK_ECO_DEF) scripts/eco_windows.py
	$(PYTHON) scripts/eco_windows.py $(BANK_ECO_RESULTS)/eco_changes.txt $(BANK_ECO_DEF) --out $@

drc_bank_eco_probe: $(BANK_ECO_WINDOWS)
	@mkdir -p $(DRC_BANK_ECO_PROBE_OUT)
	@for seed in $(DRC_BANK_ECO_PROBE_SEEDS); do \
		out=$(DRC_BANK_ECO_PROBE_OUT)/seed$$seed; rm -rf $$out; \
		signoff run $(SIGNOFF_BANK_CONFIG) --only drc --seed $$seed -j 1 --out $$out > $$out.log 2>&1 & run=$$!; \
		waited=0; \
		until [ -f $$out/report.json ] || [ $$(ls $$out/drc/window*.log.cmd 2>/dev/null | wc -l) -gt 0 ]; do \
			sleep 5; waited=$$((waited + 5)); \
			if [ $$waited -ge 900 ]; then echo "drc probe: seed $$seed clipped no window in 900 s"; break; fi; \
		done; \
		pkill -f -- "--out $$out\b"; kill $$run 2>/dev/null; wait $$run 2>/dev/null; \
		$(PYTHON_EXE) scripts/drc_windows.py --list --changes $(BANK_ECO_WINDOWS) $$out | grep -v ': [0-9]*,[0-9]* ' \
			|| exit 1; \
	done

drc_bank_eco_windows: $(BANK_ECO_WINDOWS)
	@mkdir -p $(DRC_WINDOWS_OUT)
	@$(PYTHON_EXE) scripts/drc_windows.py --changes $(BANK_ECO_WINDOWS) $(DRC_BANK_ECO_RUNS) > $(DRC_WINDOWS_OUT)/bank_eco.txt; \
		status=$$?; cat $(DRC_WINDOWS_OUT)/bank_eco.txt; exit $$status
