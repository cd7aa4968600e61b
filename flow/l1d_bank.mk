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
BANK_SDCS := $(addprefix constraints/l1d_bank/,flow.sdc bank_clock.sdc bank_drivers.sdc bank_ports.sdc)
BANK_ABSTRACT_SDCS := $(addprefix constraints/l1d_bank/,abstract.sdc bank_clock.sdc bank_ports.sdc)
BANK_FLOORPLAN_HOOKS := $(addprefix flow/l1d_bank/,pins.tcl macros.tcl pdn.tcl scan_insert.tcl scan_procs.tcl)
BANK_PLACE_HOOKS := $(addprefix flow/l1d_bank/,scan_chains.tcl scan_procs.tcl report_place.tcl)
BANK_CTS_HOOKS := $(addprefix flow/l1d_bank/,pre_cts.tcl post_cts.tcl report_stage.tcl)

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

# Stage whose database gives the abstract and the equivalence netlist: final, the routed bank, unless set.
# The CI goals take the placed bank, because CI does not route.
ifneq ($(filter ci ci-bank ci-top ci-early,$(MAKECMDGOALS)),)
export BANK_VIEWS_FROM ?= place
endif
BANK_VIEWS_FROM ?= final
BANK_VIEWS_DB := $(BANK_RESULTS)/$(if $(filter place,$(BANK_VIEWS_FROM)),3_place,6_final).odb

# Report a built stage: $(call bank_report,DB,STAGE,PARASITICS), PARASITICS placement or extracted
bank_report = BANK_DB=$(1) BANK_STAGE=$(2) BANK_PARASITICS=$(3) BANK_SDC=constraints/l1d_bank/flow.sdc \
	BANK_SLOW_LIBS="$(BANK_SLOW_LIBS)" BANK_FAST_LIBS="$(BANK_FAST_LIBS)" BANK_REPORTS=$(BANK_REPORTS) \
	$(call layout_session,flow/l1d_bank/report_stage.tcl) > $(BANK_LOGS)/report_$(2).log 2>&1 && \
	grep "^$(2):" $(BANK_LOGS)/report_$(2).log

.PHONY: l1d_bank_synth l1d_bank_floorplan l1d_bank_place l1d_bank_def l1d_bank_abstract l1d_bank_image \
	l1d_bank_check l1d_bank_check_bad l1d_bank_equivalence l1d_bank_early l1d_bank_clean FORCE \
	l1d_bank_scan_check l1d_bank_scan_check_bad l1d_bank_cts l1d_bank_grt l1d_bank_route l1d_bank_final \
	l1d_bank_final_def l1d_bank_gds l1d_bank_routed_image l1d_bank_growth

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

# Scan chains and the scan_en tree, on the placed bank or on that of BANK_SCAN_DB
BANK_SCAN_DB ?= $(BANK_RESULTS)/3_place.odb
BANK_SCAN_ENV = BANK_SCAN_CHAINS=4 BANK_SYNC_FIRST='*first_stage*'

l1d_bank_scan_check: $(BANK_SCAN_DB)
	BANK_DB=$< $(BANK_SCAN_ENV) $(call layout_session,flow/l1d_bank/check_scan.tcl) > $(BANK_LOGS)/scan_check.log 2>&1; \
		status=$$?; grep "^scan check:" $(BANK_LOGS)/scan_check.log; exit $$status

# The check must fail on the floorplan, which has no chains yet, and on the placed bank with a chain's last flop
# taken for a synchronizer stage
l1d_bank_scan_check_bad: $(BANK_RESULTS)/2_floorplan.odb $(BANK_RESULTS)/3_place.odb
	@if BANK_DB=$(BANK_RESULTS)/2_floorplan.odb $(BANK_SCAN_ENV) \
		$(call layout_session,flow/l1d_bank/check_scan.tcl) > $(BANK_LOGS)/scan_check_bad.log 2>&1; then \
		echo "scan check passed a floorplan without chains"; exit 1; \
	else echo "scan check failed the floorplan without chains, as it must"; fi
	@if BANK_DB=$(BANK_RESULTS)/3_place.odb BANK_SCAN_CHAINS=4 BANK_SYNC_FIRST='*wb_data*' \
		$(call layout_session,flow/l1d_bank/check_scan.tcl) >> $(BANK_LOGS)/scan_check_bad.log 2>&1; then \
		echo "scan check passed a chain ending on a pretended synchronizer"; exit 1; \
	else echo "scan check failed a chain ending on a pretended synchronizer, as it must"; fi

# Clock tree: SRAM clock pins taken off before the tree and hung on it after, then repair at both corners
l1d_bank_cts: $(BANK_RESULTS)/4_cts.odb

$(BANK_KEYS)/cts: $(BANK_RESULTS)/3_place.odb FORCE
	$(call refresh_key,$< $(BANK_SDCS) $(BANK_CTS_HOOKS) flow/l1d_bank/config.mk,$(OPENROAD_EXE))

$(BANK_RESULTS)/4_cts.odb: $(BANK_KEYS)/cts
	@rm -f $@
	@echo "clock tree: log in $(BANK_LOGS)/cts.log"
	$(BANK_ORFS) do-cts > $(BANK_LOGS)/cts.log 2>&1
	@grep "^cts:" $(BANK_LOGS)/cts.log
	@$(call bank_report,$@,cts,placement)

# Global route, with repair on its parasitics and antenna repair
l1d_bank_grt: $(BANK_RESULTS)/5_1_grt.odb

$(BANK_KEYS)/grt: $(BANK_RESULTS)/4_cts.odb FORCE
	$(call refresh_key,$< $(BANK_SDCS) flow/l1d_bank/pre_grt.tcl flow/l1d_bank/config.mk,$(OPENROAD_EXE))

$(BANK_RESULTS)/5_1_grt.odb: $(BANK_KEYS)/grt
	@rm -f $@
	@echo "global route: log in $(BANK_LOGS)/grt.log"
	$(BANK_ORFS) do-5_1_grt > $(BANK_LOGS)/grt.log 2>&1
	@grep -E "GRT-0096|GRT-0097|GRT-0018|Total +[0-9]|^(tns|wns|worst slack)" $(BANK_LOGS)/grt.log | tail -12

# Detailed route on M2 to M6, antenna repair and filler cells
l1d_bank_route: $(BANK_RESULTS)/5_route.odb

$(BANK_KEYS)/route: $(BANK_RESULTS)/5_1_grt.odb FORCE
	$(call refresh_key,$< flow/l1d_bank/config.mk,$(OPENROAD_EXE))

$(BANK_RESULTS)/5_route.odb: $(BANK_KEYS)/route
	@rm -f $@
	@echo "detailed route: log in $(BANK_LOGS)/route.log"
	$(BANK_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(BANK_LOGS)/route.log 2>&1
	@grep -E "DRT-0199|DRT-0267|ANT-0002|ANT-0001|violation" $(BANK_LOGS)/route.log | tail -6

# Final database, report and GDS streamed with the platform's layer map
l1d_bank_final l1d_bank_gds: $(BANK)/l1d_bank_final.gds

$(BANK_KEYS)/final: $(BANK_RESULTS)/5_route.odb FORCE
	$(call refresh_key,$< flow/l1d_bank/config.mk,$(OPENROAD_EXE))

$(BANK_RESULTS)/6_final.odb: $(BANK_KEYS)/final
	@rm -f $@
	@echo "final report: log in $(BANK_LOGS)/final.log"
	$(BANK_ORFS) do-finish > $(BANK_LOGS)/final.log 2>&1
	@$(call bank_report,$@,final,extracted)

$(BANK)/l1d_bank_final.gds: $(BANK_RESULTS)/6_final.odb
	@echo "GDS: log in $(BANK_LOGS)/gds.log"
	$(BANK_ORFS) do-gds > $(BANK_LOGS)/gds.log 2>&1
	cp $(BANK_RESULTS)/6_final.gds $@

# Routed bank as DEF for sign-off, and its netlist
l1d_bank_final_def: $(BANK)/l1d_bank_final.def $(BANK)/l1d_bank_final.v

$(BANK)/l1d_bank_final.def: $(BANK_RESULTS)/6_final.odb
	BANK_DB=$< BANK_DEF=$@ $(call layout_session,flow/l1d_bank/write_def.tcl) > $(BANK_LOGS)/final_def.log 2>&1

$(BANK)/l1d_bank_final.v: $(BANK_RESULTS)/6_final.odb
	BANK_DB=$< BANK_NETLIST=$@ $(call layout_session,flow/l1d_bank/write_netlist.tcl) > $(BANK_LOGS)/final_netlist.log 2>&1

# Instances by kind, placed against routed, and the hold buffer chains by driver and load
l1d_bank_growth: $(BANK)/l1d_bank_placed.def $(BANK)/l1d_bank_final.def
	$(PYTHON) scripts/instance_kinds.py $^ --lef-dir $(BANK_PLATFORM)/lef
	BANK_DB=$(BANK_RESULTS)/6_final.odb $(call layout_session,flow/l1d_bank/hold_chains.tcl) > $(BANK_LOGS)/hold_chains.log 2>&1
	@grep "^hold chains:" $(BANK_LOGS)/hold_chains.log

# Picture of the routed bank
l1d_bank_routed_image: doc/images/l1d_bank_routed.png

$(BANK)/l1d_bank_routed.png: $(BANK)/l1d_bank_final.def
	BANK_DEF=$< BANK_LEFS="$(BANK_LEFS)" BANK_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		$(PICTURE_EXE) -exit -no_init flow/l1d_bank/image.tcl > $(BANK_LOGS)/routed_image.log 2>&1

doc/images/l1d_bank_routed.png: $(BANK)/l1d_bank_routed.png
	@mkdir -p $(@D)
	cp $< $@

# Placed bank as DEF, for early sign-off and the picture
l1d_bank_def: $(BANK)/l1d_bank_placed.def

$(BANK)/l1d_bank_placed.def: $(BANK_RESULTS)/3_place.odb
	BANK_DB=$< BANK_DEF=$@ $(call layout_session,flow/l1d_bank/write_def.tcl) > $(BANK_LOGS)/def.log 2>&1

# Abstract for the top: LEF, and a timing view for each corner, each from a session of its own
BANK_CORNERS := ss tt ff
l1d_bank_abstract: $(BANK)/abstract/l1d_bank.lef $(foreach corner,$(BANK_CORNERS),$(BANK)/abstract/l1d_bank_$(corner).lib)

# Each file is written beside its place and then moved there, because the top reads these names while it runs.
$(BANK_KEYS)/abstract: $(BANK_VIEWS_DB) FORCE
	$(call refresh_key,$< $(BANK_ABSTRACT_SDCS) flow/l1d_bank/abstract.tcl flow/l1d_bank/abstract_lef.tcl scripts/segment_supply_pins.py,$(BANK_VIEWS_FROM) $(BANK_PIN_SEGMENT_FIRST) $(BANK_PIN_SEGMENT_PITCH) $(foreach corner,$(BANK_CORNERS),$(BANK_LIBS_$(corner))))

# The IR solver takes a block's current at the centre of each of its pin shapes. Whole M6 straps would put each bank's
# 54 mA on 11 points of its centre line and draw it 5 um along the strap to the nearest M7 strap of the top, which
# the bank's own cells, spread along the strap, do not do. So each M6 supply pin is split into pieces centred on the
# top's M7 strap pairs, which stand one every 10.944 um (a twelfth of the 131.328 um column pitch) from 1 um inside
# the bank.
BANK_PIN_SEGMENT_PITCH := 10.944
BANK_PIN_SEGMENT_FIRST := 7.224

$(BANK)/abstract/l1d_bank.lef: $(BANK_KEYS)/abstract
	@mkdir -p $(@D)
	BANK_DB=$(BANK_VIEWS_DB) BANK_LEF=$@.whole \
		$(call layout_session,flow/l1d_bank/abstract_lef.tcl) > $(BANK_LOGS)/abstract_lef.log 2>&1
	$(PYTHON) scripts/segment_supply_pins.py $@.whole $@.new --layer M6 --nets VDD,VSS \
		--first $(BANK_PIN_SEGMENT_FIRST) --pitch $(BANK_PIN_SEGMENT_PITCH)
	mv $@.new $@
	@echo "abstract: LEF from the $(BANK_VIEWS_FROM) stage"

$(BANK)/abstract/l1d_bank_%.lib: $(BANK_KEYS)/abstract
	@mkdir -p $(@D)
	BANK_DB=$(BANK_VIEWS_DB) BANK_STAGE=$(BANK_VIEWS_FROM) BANK_CORNER=$* BANK_VIEW=$@.new BANK_LIBS="$(BANK_LIBS_$*)" \
		BANK_SDC=constraints/l1d_bank/abstract.sdc \
		$(call layout_session,flow/l1d_bank/abstract.tcl) > $(BANK_LOGS)/abstract_$*.log 2>&1
	mv $@.new $@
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

# Equivalence of the placed or routed netlist with the RTL, scan held off and the scan outputs left out
BANK_EQUIVALENCE := $(BANK)/equivalence

l1d_bank_equivalence: $(BANK_EQUIVALENCE)/passed

$(BANK_EQUIVALENCE)/passed: $(BANK_VIEWS_DB) $(BANK)/synth/l1d_bank.v
	@rm -rf $(BANK_EQUIVALENCE)
	@mkdir -p $(BANK_EQUIVALENCE)/in
	cp -r $(BANK)/synth/hints $(BANK_EQUIVALENCE)/in/hints
	$(call bank_reference,$(BANK_EQUIVALENCE)/in/ref.v,$(BANK_SLOW_LIBS),$(BANK_RTL),$(BANK_INCLUDES)) > $(BANK_LOGS)/reference.log 2>&1
	BANK_DB=$(BANK_VIEWS_DB) BANK_NETLIST=$(BANK_EQUIVALENCE)/$(BANK_VIEWS_FROM).v \
		$(call layout_session,flow/l1d_bank/write_netlist.tcl) > $(BANK_LOGS)/netlist.log 2>&1
	sed -e '/^ *scan_out,$$/d' -e 's/^ *output \[3:0\] scan_out;/ wire [3:0] scan_out;/' \
		$(BANK_EQUIVALENCE)/$(BANK_VIEWS_FROM).v > $(BANK_EQUIVALENCE)/in/net.v
	$(call bank_equivalence_job,$(BANK_EQUIVALENCE)/job.yaml,$(BANK_SLOW_LIBS))
	@echo "equivalence: log in $(BANK_LOGS)/equivalence.log"
	($(call equivalence,$(BANK_EQUIVALENCE),job.yaml)) > $(BANK_LOGS)/equivalence.log 2>&1
	@tail -3 $(BANK_LOGS)/equivalence.log
	touch $@

# Constraints and taps before routing
l1d_bank_early: $(BANK)/l1d_bank_placed.def
	signoff run $(BANK_SIGNOFF) --early $< --out $(BANK_EARLY_OUT)

l1d_bank_clean:
	rm -rf $(BANK)/synth $(BANK)/orfs $(BANK)/keys $(BANK)/abstract $(BANK)/equivalence $(BANK)/l1d_bank_placed.* \
		$(BANK)/l1d_bank_final.* $(BANK)/l1d_bank_routed.png
