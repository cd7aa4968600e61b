# l1d_bank flow, run from the repository root

include tools/tools.mk

# Build folder, which a trial or a clean CI run can move, as in BANK=build/ci_bank
BANK ?= build/l1d_bank
export BANK_BUILD := $(CURDIR)/$(BANK)
BANK_ORFS_WORK := $(BANK_BUILD)/orfs
BANK_RESULTS := $(BANK_ORFS_WORK)/results/asap7/l1d_bank/base
BANK_CONFIG := $(CURDIR)/flow/l1d_bank/config.mk
BANK_PLATFORM := $(FLOW_HOME)/platforms/asap7
BANK_LOGS := $(BANK)/logs
BANK_KEYS := $(BANK)/keys
BANK_REPORTS := $(BANK)/reports
BANK_SIGNOFF ?= signoff/l1d_bank.toml
BANK_EARLY_OUT ?= build/signoff_early_bank
PYTHON ?= python3

# Sources
BANK_RTL := $(sort $(wildcard rtl/bank/*.v rtl/lib/*.v))
BANK_HEADERS := $(wildcard rtl/lib/*.vh)
BANK_SDCS := $(wildcard constraints/l1d_bank/*.sdc)
BANK_FLOORPLAN_HOOKS := $(addprefix flow/l1d_bank/,pins.tcl macros.tcl pdn.tcl scan_insert.tcl scan_procs.tcl)
BANK_PLACE_HOOKS := $(addprefix flow/l1d_bank/,scan_chains.tcl scan_procs.tcl post_cts.tcl report_place.tcl)

# Liberty of one corner in the flavours that the layout uses, as in $(call bank_libs,SS).
# The SRAMs have a typical view only, which stands in at every corner.
BANK_VT := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/l1d_bank/config.mk)
BANK_MACROS := fakeram_256x64 fakeram_32x46 fakeram7_256x32
bank_libs = $(foreach vt,$(BANK_VT),$(foreach kind,AO INVBUF OA SEQ SIMPLE,\
	$(firstword $(wildcard $(BANK_PLATFORM)/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_$(1)_nldm_2*.lib*)))) \
	$(foreach macro,$(BANK_MACROS),$(BANK_PLATFORM)/lib/NLDM/$(macro).lib)
BANK_LIBS_ss := $(call bank_libs,SS)
BANK_LIBS_tt := $(call bank_libs,TT)
BANK_LIBS_ff := $(call bank_libs,FF)
BANK_SLOW_LIBS := $(BANK_LIBS_ss)
BANK_FAST_LIBS := $(BANK_LIBS_ff)
BANK_LEFS := $(BANK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(BANK_VT),$(BANK_PLATFORM)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
	$(foreach macro,$(BANK_MACROS),$(BANK_PLATFORM)/lef/$(macro).lef)

# Staging depth other than the settings header's, as in STAGING_DEPTH=10: a copy of the header with that
# depth is put ahead of rtl/lib on the include path
BANK_STAGING := $(BANK)/staging$(STAGING_DEPTH)
BANK_INCLUDES := $(if $(STAGING_DEPTH),$(BANK_STAGING) rtl/lib,rtl/lib)

# Stock flow on the bank's settings
BANK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(BANK_CONFIG) \
	WORK_HOME=$(BANK_ORFS_WORK) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(NUM_CORES)

# Refresh a stage's key from the content of its inputs, so that a stage is redone only when that changes
define refresh_key
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: l1d_bank_synth l1d_bank_floorplan l1d_bank_place l1d_bank_def l1d_bank_abstract l1d_bank_image \
	l1d_bank_check l1d_bank_check_bad l1d_bank_equivalence l1d_bank_early l1d_bank_clean FORCE

# Synthesis
l1d_bank_synth: $(BANK)/synth/l1d_bank.v

$(BANK_KEYS)/synth: FORCE
	$(if $(STAGING_DEPTH),@mkdir -p $(BANK_STAGING); \
		sed 's/^\(`define L1D_STAGING_DEPTH\) .*/\1 $(STAGING_DEPTH)/' rtl/lib/l1d_config.vh > $(BANK_STAGING)/l1d_config.vh)
	$(call refresh_key,$(BANK_RTL) $(BANK_HEADERS) $(BANK_SDCS) tools/synth_l1d_bank.tcl,$(BANK_SLOW_LIBS) $(BANK_LEFS) $(STAGING_DEPTH))

$(BANK)/synth/l1d_bank.v: $(BANK_KEYS)/synth
	@mkdir -p $(BANK_LOGS) $(@D)
	@rm -f $@
	@echo "synthesis: $(words $(BANK_RTL)) files, log in $(BANK_LOGS)/synth.log"
	$(call synthesize_bank,$(@D),$(BANK_SLOW_LIBS),$(BANK_LEFS),$(BANK_RTL),$(BANK_INCLUDES),) > $(BANK_LOGS)/synth.log 2>&1
	@grep -E "^(cells|registers|area)" $(BANK_LOGS)/synth.log

# Floorplan: outline, pins, macros, taps, grid, scan flops and clock-gate test enables
l1d_bank_floorplan: $(BANK_RESULTS)/2_floorplan.odb

$(BANK_KEYS)/floorplan: $(BANK)/synth/l1d_bank.v FORCE
	$(call refresh_key,$< $(BANK_SDCS) $(BANK_FLOORPLAN_HOOKS) flow/l1d_bank/config.mk,$(OPENROAD_EXE) $(DIE_AREA) $(CORE_AREA))

$(BANK_RESULTS)/2_floorplan.odb: $(BANK_KEYS)/floorplan
	@mkdir -p $(BANK_RESULTS) $(BANK_LOGS)
	@rm -f $@
	cp $(BANK)/synth/l1d_bank.v $(BANK_RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/constraints/l1d_bank/flow.sdc" > $(BANK_RESULTS)/1_2_yosys.sdc
	@echo "floorplan: log in $(BANK_LOGS)/floorplan.log"
	$(BANK_ORFS) do-1_synth do-floorplan > $(BANK_LOGS)/floorplan.log 2>&1
	@grep "^scan:" $(BANK_LOGS)/floorplan.log

# Placement: global placement, scan stitching, repair and detailed placement
l1d_bank_place: $(BANK_RESULTS)/3_place.odb

$(BANK_KEYS)/place: $(BANK_RESULTS)/2_floorplan.odb FORCE
	$(call refresh_key,$< $(BANK_PLACE_HOOKS) flow/l1d_bank/config.mk,$(OPENROAD_EXE))

$(BANK_RESULTS)/3_place.odb: $(BANK_KEYS)/place
	@rm -f $@
	@echo "placement: log in $(BANK_LOGS)/place.log"
	$(BANK_ORFS) do-place > $(BANK_LOGS)/place.log 2>&1
	@grep "^scan:" $(BANK_LOGS)/place.log
	@mkdir -p $(BANK_REPORTS)
	BANK_DB=$@ BANK_SDC=constraints/l1d_bank/flow.sdc BANK_SLOW_LIBS="$(BANK_SLOW_LIBS)" BANK_FAST_LIBS="$(BANK_FAST_LIBS)" \
		BANK_REPORTS=$(BANK_REPORTS) $(call layout_session,flow/l1d_bank/report_place.tcl) > $(BANK_LOGS)/report_place.log 2>&1
	@grep "^place:" $(BANK_LOGS)/report_place.log

# Placed bank as DEF, for early sign-off and the picture
l1d_bank_def: $(BANK)/l1d_bank_placed.def

$(BANK)/l1d_bank_placed.def: $(BANK_RESULTS)/3_place.odb
	BANK_DB=$< BANK_DEF=$@ $(call layout_session,flow/l1d_bank/write_def.tcl) > $(BANK_LOGS)/def.log 2>&1

# Abstract for the top: LEF, and a timing view for each corner, each from a session of its own
BANK_CORNERS := ss tt ff
l1d_bank_abstract: $(BANK)/abstract/l1d_bank.lef $(foreach corner,$(BANK_CORNERS),$(BANK)/abstract/l1d_bank_$(corner).lib)

$(BANK_KEYS)/abstract: $(BANK_RESULTS)/3_place.odb FORCE
	$(call refresh_key,$< $(BANK_SDCS) flow/l1d_bank/abstract.tcl flow/l1d_bank/abstract_lef.tcl,$(foreach corner,$(BANK_CORNERS),$(BANK_LIBS_$(corner))))

$(BANK)/abstract/l1d_bank.lef: $(BANK_KEYS)/abstract
	@mkdir -p $(@D)
	BANK_DB=$(BANK_RESULTS)/3_place.odb BANK_LEF=$@ \
		$(call layout_session,flow/l1d_bank/abstract_lef.tcl) > $(BANK_LOGS)/abstract_lef.log 2>&1

$(BANK)/abstract/l1d_bank_%.lib: $(BANK_KEYS)/abstract
	@mkdir -p $(@D)
	BANK_DB=$(BANK_RESULTS)/3_place.odb BANK_CORNER=$* BANK_VIEW=$@ BANK_LIBS="$(BANK_LIBS_$*)" \
		BANK_SDC=constraints/l1d_bank/flow.sdc \
		$(call layout_session,flow/l1d_bank/abstract.tcl) > $(BANK_LOGS)/abstract_$*.log 2>&1
	@grep "^abstract:" $(BANK_LOGS)/abstract_$*.log

# Picture of the placed bank
l1d_bank_image: doc/images/l1d_bank_placed.png

$(BANK)/l1d_bank_placed.png: $(BANK)/l1d_bank_placed.def
	BANK_DEF=$< BANK_LEFS="$(BANK_LEFS)" BANK_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		$(PICTURE_EXE) -exit -no_init flow/l1d_bank/image.tcl > $(BANK_LOGS)/image.log 2>&1

doc/images/l1d_bank_placed.png: $(BANK)/l1d_bank_placed.png
	@mkdir -p $(@D)
	cp $< $@

# Floorplan and scan targets on the placed bank
l1d_bank_check: $(BANK)/l1d_bank_placed.def
	$(PYTHON) scripts/check_floorplan.py --def $< --config flow/l1d_bank/config.mk

l1d_bank_check_bad:
	@if $(PYTHON) scripts/check_floorplan.py --def tests/cases/l1d_bank_bad/placed.def \
		--config tests/cases/l1d_bank_bad/config.mk; then \
		echo "check_floorplan passed a bad floorplan"; exit 1; \
	else echo "check_floorplan failed the bad floorplan, as it must"; fi

# Equivalence of the placed netlist with the RTL, scan held off and the scan outputs left out
BANK_EQUIVALENCE := $(BANK)/equivalence

l1d_bank_equivalence: $(BANK_EQUIVALENCE)/passed

$(BANK_EQUIVALENCE)/passed: $(BANK_RESULTS)/3_place.odb $(BANK)/synth/l1d_bank.v
	@rm -rf $(BANK_EQUIVALENCE)
	@mkdir -p $(BANK_EQUIVALENCE)/in
	cp -r $(BANK)/synth/hints $(BANK_EQUIVALENCE)/in/hints
	$(call bank_reference,$(BANK_EQUIVALENCE)/in/ref.v,$(BANK_SLOW_LIBS),$(BANK_RTL),$(BANK_INCLUDES)) > $(BANK_LOGS)/reference.log 2>&1
	BANK_DB=$(BANK_RESULTS)/3_place.odb BANK_NETLIST=$(BANK_EQUIVALENCE)/placed.v \
		$(call layout_session,flow/l1d_bank/write_netlist.tcl) > $(BANK_LOGS)/netlist.log 2>&1
	sed -e '/^ *scan_out,$$/d' -e 's/^ *output \[3:0\] scan_out;/ wire [3:0] scan_out;/' \
		$(BANK_EQUIVALENCE)/placed.v > $(BANK_EQUIVALENCE)/in/net.v
	$(call bank_equivalence_job,$(BANK_EQUIVALENCE)/job.yaml,$(BANK_SLOW_LIBS))
	@echo "equivalence: log in $(BANK_LOGS)/equivalence.log"
	($(call equivalence,$(BANK_EQUIVALENCE),job.yaml)) > $(BANK_LOGS)/equivalence.log 2>&1
	@tail -3 $(BANK_LOGS)/equivalence.log
	touch $@

# Constraints and taps before routing
l1d_bank_early: $(BANK)/l1d_bank_placed.def
	signoff run $(BANK_SIGNOFF) --early $< --out $(BANK_EARLY_OUT)

l1d_bank_clean:
	rm -rf $(BANK)/synth $(BANK)/orfs $(BANK)/keys $(BANK)/abstract $(BANK)/equivalence $(BANK)/l1d_bank_placed.*
