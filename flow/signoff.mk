# Sign-off of both levels, flat timing and the target checks

include tools/tools.mk

PYTHON ?= python3
SIGNOFF_BANK_OUT ?= build/signoff_bank

# The bank that sign-off judges: the bank ECO on the routed 1.0 bank, whose patched RTL the revised top also reads.
# The 1.0 bank is still signed off with SIGNOFF_BANK_CONFIG=signoff/l1d_bank.toml.
SIGNOFF_BANK_CONFIG ?= signoff/l1d_bank_eco.toml

# The top that sign-off judges: revision 2, the ECO on the routed 1.0 top. The 1.0 top is still signed off with
# SIGNOFF_TOP_CONFIG=signoff/l1d_top.toml SIGNOFF_TOP_OUT=build/signoff_top.
SIGNOFF_TOP_CONFIG ?= signoff/l1d_top_rev2.toml
SIGNOFF_TOP_OUT ?= build/signoff_top_rev2
SIGNOFF_JOBS ?= 4
SIGNOFF_PLATFORM := $(FLOW_HOME)/platforms/asap7

# Final targets of the layout flows and the gate-level simulations, run by name. The bank's give the 1.0 bank, the
# patched sources and the bank ECO's GDS, DEF, netlist and abstract, which sign-off reads. The top's give its merged
# GDS, the bump feed points and the flow's own timing on sign-off's extraction, which must not miss. The revised top's
# sign-off also reads the patched RTL and testbench and the patched RTL's synthesis (the reference of equivalence),
# and the gate-level simulations read the patched gate benches.
SIGNOFF_BANK_LAYOUT ?= l1d_bank_final l1d_bank_final_def l1d_bank_abstract l1d_top_rev2_sources l1d_bank_eco_synth \
	l1d_bank_eco_final l1d_bank_eco_abstract
SIGNOFF_TOP_LAYOUT ?= l1d_top_gds l1d_top_bumps l1d_top_rev2_sources l1d_top_rev2_synth l1d_top_rev2_gds \
	l1d_top_rev2_timing
SIGNOFF_GATE_SIMS ?= gate_scan_bank gate_scan_top gate_reset_top gate_mbist_one gate_mbist_all gate_store_stalls

# Gate-level simulations and views of the bank ECO and the revised top
GATE_BANK_FINAL ?= build/l1d_bank_eco/orfs/results/asap7/l1d_bank/base/6_final.v
GATE_TOP_FINAL ?= $(L1D_REV2_RESULTS)/6_final.v
GATE_TB ?= $(L1D_REV2_SOURCES)/tb/gate
VIEWS_BANK ?= build/l1d_bank_eco
VIEWS_TOP ?= $(L1D_REV2_BUILD)

.PHONY: signoff signoff_bank signoff_top signoff_record flat_timing signoff_targets signoff_targets_bad signoff_force

signoff_force:

# Whole sign-off runs, the bank first, since the top's levels check reads its verdict. SIGNOFF_FLAGS adds options
# such as --record.
SIGNOFF_FLAGS ?=

signoff_bank:
	signoff run $(SIGNOFF_BANK_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_BANK_OUT)

signoff_top:
	signoff run $(SIGNOFF_TOP_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_TOP_OUT)

# Flat timing inputs, by default the final netlists and extracted parasitics of both sign-off runs
FLAT_OUT ?= build/flat_timing
FLAT_MODES := func shift mbist
FLAT_CORNERS := ss ff
FLAT_CLOCK ?= propagated
FLAT_BANK_NETLIST ?= $(SIGNOFF_BANK_OUT)/layout/final.v
FLAT_TOP_NETLIST ?= $(SIGNOFF_TOP_OUT)/layout/final.v
FLAT_BANK_SPEF_ss ?= $(SIGNOFF_BANK_OUT)/parasitics/SS.spef
FLAT_BANK_SPEF_ff ?= $(SIGNOFF_BANK_OUT)/parasitics/FF.spef
FLAT_TOP_SPEF_ss ?= $(SIGNOFF_TOP_OUT)/parasitics/SS.spef
FLAT_TOP_SPEF_ff ?= $(SIGNOFF_TOP_OUT)/parasitics/FF.spef

# Libraries of one corner, as in $(call flat_libs,SS), with the sequential ones mended below
FLAT_VT := RVT LVT SLVT
FLAT_SRAMS := fakeram_256x64 fakeram_32x46 fakeram7_256x32
FLAT_LIBERTY ?= $(FLAT_OUT)/liberty
flat_libs = $(foreach vt,$(FLAT_VT),$(FLAT_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(1).lib \
	$(foreach kind,AO INVBUF OA SIMPLE,\
	$(firstword $(wildcard $(SIGNOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_$(1)_nldm_2*.lib*)))) \
	$(foreach sram,$(FLAT_SRAMS),$(SIGNOFF_PLATFORM)/lib/NLDM/$(sram).lib)
FLAT_LIBS_ss := $(call flat_libs,SS)
FLAT_LIBS_ff := $(call flat_libs,FF)
FLAT_SEQ_LIBS := $(filter $(FLAT_LIBERTY)/%,$(FLAT_LIBS_ss) $(FLAT_LIBS_ff))

# Drop the condition on the clock gates' falling arc. With it, OpenSTA passes no rising edge through a gate whose SE
# is held at 1 (scan shift), and every register behind it goes untimed.
$(FLAT_LIBERTY)/asap7sc7p5t_SEQ_%.lib:
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d;}' \
		$(firstword $(wildcard $(SIGNOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$*_nldm_2*.lib) missing-SEQ-$*.lib) > $@.new
	mv $@.new $@

# One session for each mode and corner. FLAT_EXTRA_SDC names constraints read after the mode's.
FLAT_RESULTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/$(mode)_$(corner).txt))
FLAT_EXTRA_SDC ?=

$(FLAT_OUT)/%.txt: signoff_force $(FLAT_SEQ_LIBS)
	@echo "flat timing: $*"
	@mkdir -p $(@D)
	@rm -f $@
	FLAT_MODE=$(firstword $(subst _, ,$*)) FLAT_CORNER=$(lastword $(subst _, ,$*)) FLAT_OUT=$(FLAT_OUT) \
		FLAT_CLOCK=$(FLAT_CLOCK) FLAT_LIBS="$(FLAT_LIBS_$(lastword $(subst _, ,$*)))" \
		FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
		FLAT_BANK_SPEF=$(FLAT_BANK_SPEF_$(lastword $(subst _, ,$*))) \
		FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(lastword $(subst _, ,$*))) FLAT_EXTRA_SDC=$(FLAT_EXTRA_SDC) \
		$(call layout_session,flow/flat_timing.tcl) > $(FLAT_OUT)/$*.log 2>&1 || { tail -20 $(FLAT_OUT)/$*.log; exit 1; }

# Check one summary: $(call flat_check,MODE,CORNER,FILE). Setup is judged at SS only.
FLAT_CHECKS_ss := setup hold max_slew max_capacitance max_fanout
FLAT_CHECKS_ff := hold max_slew max_capacitance max_fanout
flat_check = if [ -f $(3) ]; then awk -v mode=$(1) -v corner=$(2) -v checks="$(FLAT_CHECKS_$(2))" \
	-f flow/flat_check.awk $(3); else echo "flat timing: $(1) $(2): no summary $(3)"; false; fi

# Every mode and corner, failing on any negative slack, electrical violation or incomplete summary once all
# have run
flat_timing: $(FLAT_RESULTS)
	@cat $(FLAT_RESULTS) > $(FLAT_OUT)/summary.txt
	@cat $(FLAT_OUT)/summary.txt
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
		{ $(call flat_check,$(mode),$(corner),$(FLAT_OUT)/$(mode)_$(corner).txt); } || failed=1;)) \
	if [ $$failed = 1 ]; then echo "flat timing: failed, paths in $(FLAT_OUT)/*.rpt"; exit 1; fi; \
	echo "flat timing: every check passed"

# Bad cases. The check must refuse each summary in flat_bad_summary with the message that its expected_failures
# gives, and a session with the constraints of flat_bad_limits must fail each check listed there.
FLAT_CASES := tests/cases
FLAT_BAD_OUT ?= $(FLAT_OUT)/bad

.PHONY: flat_timing_bad clock_report clock_report_bad

flat_timing_bad: $(FLAT_SEQ_LIBS)
	@mkdir -p $(FLAT_BAD_OUT)
	@while read -r name message; do \
		result=$(FLAT_BAD_OUT)/$$name.check; \
		if { $(call flat_check,func,ss,$(FLAT_CASES)/flat_bad_summary/$$name); } > $$result 2>&1; then \
			cat $$result; echo "flat timing: the check passed the bad summary $$name"; exit 1; fi; \
		grep -qF "$$message" $$result || { cat $$result; \
			echo "flat timing: the check did not report '$$message' for $$name"; exit 1; }; \
		echo "flat timing: the check refused $$name ($$message), as it must"; \
	done < $(FLAT_CASES)/flat_bad_summary/expected_failures
	@$(SIGNOFF_MAKE) FLAT_OUT=$(FLAT_BAD_OUT) FLAT_LIBERTY=$(FLAT_LIBERTY) \
		FLAT_EXTRA_SDC=$(FLAT_CASES)/flat_bad_limits/extra.sdc $(FLAT_BAD_OUT)/func_ss.txt
	@result=$(FLAT_BAD_OUT)/limits.check; \
	if { $(call flat_check,func,ss,$(FLAT_BAD_OUT)/func_ss.txt); } > $$result 2>&1; then \
		cat $(FLAT_BAD_OUT)/func_ss.txt; echo "flat timing: the check passed flat_bad_limits"; exit 1; fi; \
	cat $$result; \
	while read -r name; do \
		grep -q "^flat timing: func ss: $$name " $$result || { \
			echo "flat timing: the check did not fail '$$name' in flat_bad_limits"; exit 1; }; \
	done < $(FLAT_CASES)/flat_bad_limits/expected_failures; \
	echo "flat timing: the check failed flat_bad_limits on each check that its expected_failures lists, as it must"

# Clock insertion and skew in the functional mode, from the same inputs as flat timing: the bank alone, the top
# over the bank's abstract, and both flat
CLOCK_OUT ?= build/clock_report
CLOCK_LEVELS := bank top flat
CLOCK_BANK_ABSTRACT ?= build/l1d_bank_eco/abstract
CLOCK_RESULTS := $(foreach level,$(CLOCK_LEVELS),$(foreach corner,$(FLAT_CORNERS),$(CLOCK_OUT)/$(level)_$(corner).csv))

# Run one level at one corner: $(call clock_session,LEVEL,CORNER,OUT,BANK_NETLIST,BANK_SPEF)
clock_session = CLOCK_LEVEL=$(1) CLOCK_CORNER=$(2) CLOCK_OUT=$(3) CLOCK_LIBS="$(FLAT_LIBS_$(2))" \
	CLOCK_BANK_NETLIST=$(4) CLOCK_BANK_SPEF=$(5) CLOCK_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	CLOCK_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) CLOCK_BANK_ABSTRACT=$(CLOCK_BANK_ABSTRACT)/l1d_bank_$(2).lib \
	$(call layout_session,flow/clock_report.tcl)

clock_level = $(firstword $(subst _, ,$*))
clock_corner = $(lastword $(subst _, ,$*))
clock_bank_spef = $(FLAT_BANK_SPEF_$(clock_corner))

$(CLOCK_OUT)/%.csv: signoff_force $(FLAT_SEQ_LIBS)
	@echo "clock report: $*"
	@mkdir -p $(@D)
	@rm -f $@ $(@:.csv=.txt)
	$(call clock_session,$(clock_level),$(clock_corner),$(CLOCK_OUT),$(FLAT_BANK_NETLIST),$(clock_bank_spef)) \
		> $(CLOCK_OUT)/$*.log 2>&1 || { tail -20 $(CLOCK_OUT)/$*.log; exit 1; }

clock_report: $(CLOCK_RESULTS)
	@{ echo "level,corner,clock,sinks,pins,min_ps,max_ps,mean_ps,skew_ps"; cat $(CLOCK_RESULTS); } \
		> $(CLOCK_OUT)/clock_report.csv
	@cat $(CLOCK_RESULTS:.csv=.txt) > $(CLOCK_OUT)/clock_report.txt
	@cat $(CLOCK_OUT)/clock_report.txt

# Bad cases, each of which must stop the session with the message that expected_failures gives
CLOCK_BAD_OUT ?= $(CLOCK_OUT)/bad
CLOCK_BAD_missing_parasitics := $(FLAT_BANK_NETLIST) $(FLAT_CASES)/flat_clock_bad/absent.spef
CLOCK_BAD_no_registers := $(FLAT_CASES)/flat_clock_bad/l1d_bank.v $(FLAT_CASES)/flat_clock_bad/l1d_bank.spef

clock_report_bad: $(FLAT_SEQ_LIBS)
	@mkdir -p $(CLOCK_BAD_OUT)
	@while read -r name message; do \
		case "$$name" in \
			missing_parasitics) inputs="$(CLOCK_BAD_missing_parasitics)" ;; \
			no_registers) inputs="$(CLOCK_BAD_no_registers)" ;; \
			*) echo "clock report: unknown bad case $$name"; exit 1 ;; \
		esac; \
		set -- $$inputs; \
		result=$(CLOCK_BAD_OUT)/$$name.log; \
		if $(call clock_session,bank,ss,$(CLOCK_BAD_OUT)/$$name,$$1,$$2) > $$result 2>&1; then \
			tail -20 $$result; echo "clock report: the bad case $$name passed"; exit 1; fi; \
		grep -qF "$$message" $$result || { tail -20 $$result; \
			echo "clock report: $$name did not fail with '$$message'"; exit 1; }; \
		echo "clock report: $$name failed ($$message), as it must"; \
	done < $(FLAT_CASES)/flat_clock_bad/expected_failures

# Own target checks of both levels. The supply comes from the power corner's Liberty, which sign-off takes as
# the typical one unless [power] corner says otherwise.
TARGETS_OUT ?= build/targets
SIGNOFF_POWER_CORNER ?= TT
TARGETS_LIBERTY = $(firstword $(wildcard \
	$(SIGNOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(SIGNOFF_POWER_CORNER)_nldm_2*.lib*) missing-liberty)
TARGETS_BANK = bank --signoff $(SIGNOFF_BANK_OUT) --limits signoff/l1d_bank.limits.toml \
	--liberty $(TARGETS_LIBERTY) --config flow/l1d_bank/config.mk
TARGETS_TOP = top --signoff $(SIGNOFF_TOP_OUT) --limits signoff/l1d_top.limits.toml \
	--liberty $(TARGETS_LIBERTY) --bank-signoff $(SIGNOFF_BANK_OUT) --bank-limits signoff/l1d_bank.limits.toml

signoff_targets:
	@mkdir -p $(TARGETS_OUT)
	@failed=0; \
	$(PYTHON) scripts/check_targets.py $(TARGETS_BANK) > $(TARGETS_OUT)/bank.txt 2>&1 || failed=1; \
	cat $(TARGETS_OUT)/bank.txt; \
	$(PYTHON) scripts/check_targets.py $(TARGETS_TOP) > $(TARGETS_OUT)/top.txt 2>&1 || failed=1; \
	cat $(TARGETS_OUT)/top.txt; \
	exit $$failed

# Bad cases, each of which must fail on every target that its expected_failures lists
TARGETS_CASES := tests/cases
TARGETS_BAD_bank := bank --signoff $(TARGETS_CASES)/targets_bad_bank --limits signoff/l1d_bank.limits.toml \
	--liberty $(TARGETS_LIBERTY) --config $(TARGETS_CASES)/targets_bad_bank/config.mk
TARGETS_BAD_top := top --signoff $(TARGETS_CASES)/targets_bad_top --limits signoff/l1d_top.limits.toml \
	--liberty $(TARGETS_LIBERTY) --bank-signoff $(TARGETS_CASES)/targets_bad_bank \
	--bank-limits signoff/l1d_bank.limits.toml
TARGETS_BAD_core := bank --signoff $(TARGETS_CASES)/targets_bad_bank --limits signoff/l1d_bank.limits.toml \
	--liberty $(TARGETS_LIBERTY) --config $(TARGETS_CASES)/targets_bad_core/config.mk
TARGETS_BAD_missing := top --signoff $(TARGETS_CASES)/targets_bad_missing --limits signoff/l1d_top.limits.toml \
	--liberty $(TARGETS_LIBERTY) --bank-signoff $(TARGETS_CASES)/targets_bad_bank \
	--bank-limits signoff/l1d_bank.limits.toml

signoff_targets_bad:
	@mkdir -p $(TARGETS_OUT)
	@for case in bank core top missing; do \
		case "$$case" in \
			bank) arguments="$(TARGETS_BAD_bank)" ;; \
			core) arguments="$(TARGETS_BAD_core)" ;; \
			top) arguments="$(TARGETS_BAD_top)" ;; \
			missing) arguments="$(TARGETS_BAD_missing)" ;; \
		esac; \
		result=$(TARGETS_OUT)/bad_$$case.txt; \
		if $(PYTHON) scripts/check_targets.py $$arguments > $$result 2>&1; then \
			cat $$result; echo "check_targets passed the bad case targets_bad_$$case"; exit 1; fi; \
		while read -r name; do \
			grep -Eq "^$$name +.* FAIL" $$result || { cat $$result; \
				echo "check_targets did not fail '$$name' in targets_bad_$$case"; exit 1; }; \
		done < $(TARGETS_CASES)/targets_bad_$$case/expected_failures; \
		echo "check_targets failed targets_bad_$$case on its $$(wc -l < $(TARGETS_CASES)/targets_bad_$$case/expected_failures) listed targets, as it must"; \
	done

# Every level from the checkout to GDS, then each sign-off step. The bank's whole run starts once the bank is built
# and runs beside the top's layout. The top's whole run waits for the bank's verdict, because its power, ir and
# levels checks read the bank's report. A failing step does not stop the later ones, so that one run lists every
# miss. The whole runs apply the release bars once signoff/pending lists nothing, and then compare their figures
# with runs/signoff.csv, which runs of their own write beforehand (signoff_record).
SIGNOFF_STEPS ?= signoff_top flat_timing clock_report signoff_targets $(SIGNOFF_GATE_SIMS) views
SIGNOFF_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
SIGNOFF_OPEN = $(shell grep -cv '^[[:space:]]*\(\#.*\)\?$$' signoff/pending 2>/dev/null || true)
SIGNOFF_RUN_FLAGS = $(if $(filter 0,$(SIGNOFF_OPEN)),--release)
SIGNOFF_BANK_JOBS ?= 6
SIGNOFF_TOP_JOBS ?= 13
SIGNOFF_LOGS ?= build/signoff_logs

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: $(SIGNOFF_OPEN) rows pending, whole runs with '$(SIGNOFF_RUN_FLAGS)'"
	$(SIGNOFF_MAKE) $(SIGNOFF_BANK_LAYOUT)
	@failed=""; \
	echo "signoff: signoff_bank beside the top's layout, log in $(SIGNOFF_LOGS)/signoff_bank.log"; \
	$(SIGNOFF_MAKE) signoff_bank SIGNOFF_JOBS=$(SIGNOFF_BANK_JOBS) SIGNOFF_FLAGS="$(SIGNOFF_RUN_FLAGS)" \
		> $(SIGNOFF_LOGS)/signoff_bank.log 2>&1 & bank=$$!; \
	$(SIGNOFF_MAKE) $(SIGNOFF_TOP_LAYOUT) || failed="$$failed top-layout"; \
	wait $$bank || failed="$$failed signoff_bank"; \
	echo "signoff: signoff_bank"; cat $(SIGNOFF_LOGS)/signoff_bank.log; \
	case "$$failed" in *top-layout*) echo "signoff: failed:$$failed"; exit 1 ;; esac; \
	for step in $(SIGNOFF_STEPS); do \
		echo "signoff: $$step"; \
		$(SIGNOFF_MAKE) $$step SIGNOFF_JOBS=$(SIGNOFF_TOP_JOBS) SIGNOFF_FLAGS="$(SIGNOFF_RUN_FLAGS)" \
			|| failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# Write the figures of both levels' whole runs to runs/signoff.csv, for the release runs to compare with. The runs
# go one after the other, since each rewrites the file.
signoff_record:
	$(SIGNOFF_MAKE) signoff_bank SIGNOFF_JOBS=$(SIGNOFF_TOP_JOBS) SIGNOFF_FLAGS=--record
	$(SIGNOFF_MAKE) signoff_top SIGNOFF_JOBS=$(SIGNOFF_TOP_JOBS) SIGNOFF_FLAGS=--record

# DRC windows drawn by the whole runs and by further draws (signoff run ... --only drc --seed N --out FOLDER),
# tallied over the grid of 10 um windows of each die
DRC_BANK_RUNS ?= $(SIGNOFF_BANK_OUT) $(sort $(wildcard build/drc_bank_seed*))
DRC_TOP_RUNS ?= $(SIGNOFF_TOP_OUT) $(sort $(wildcard build/drc_top_seed*))
DRC_WINDOWS_OUT ?= build/drc_windows

.PHONY: drc_windows drc_windows_bad

drc_windows:
	@mkdir -p $(DRC_WINDOWS_OUT)
	@$(PYTHON_EXE) scripts/drc_windows.py --missing $(DRC_BANK_RUNS) > $(DRC_WINDOWS_OUT)/bank.txt; \
		status=$$?; cat $(DRC_WINDOWS_OUT)/bank.txt; exit $$status
	@$(PYTHON_EXE) scripts/drc_windows.py $(DRC_TOP_RUNS) > $(DRC_WINDOWS_OUT)/top.txt; \
		status=$$?; cat $(DRC_WINDOWS_OUT)/top.txt; exit $$status

# Bad cases, each of which must stop the tally with the message that expected_failures gives
drc_windows_bad:
	@rm -rf $(DRC_WINDOWS_OUT)/bad
	@$(PYTHON_EXE) $(FLAT_CASES)/drc_windows_bad/make_cases.py $(DRC_WINDOWS_OUT)/bad
	@while read -r name message; do \
		result=$(DRC_WINDOWS_OUT)/bad/$$name.txt; \
		if $(PYTHON_EXE) scripts/drc_windows.py $(DRC_WINDOWS_OUT)/bad/$$name > $$result 2>&1; then \
			cat $$result; echo "drc windows: the bad case $$name passed"; exit 1; fi; \
		grep -qF "$$message" $$result || { cat $$result; \
			echo "drc windows: $$name did not fail with '$$message'"; exit 1; }; \
		echo "drc windows: $$name failed ($$message), as it must"; \
	done < $(FLAT_CASES)/drc_windows_bad/expected_failures

# Windows that each seed would draw on the bank, read from the clipped windows of a drc run stopped before its deck
# runs, so that draws can be chosen to cover the die
DRC_PROBE_SEEDS ?= 2 3 4 5
DRC_PROBE_OUT ?= build/drc_probe

.PHONY: drc_windows_probe

drc_windows_probe:
	@mkdir -p $(DRC_PROBE_OUT)
	@for seed in $(DRC_PROBE_SEEDS); do \
		out=$(DRC_PROBE_OUT)/seed$$seed; rm -rf $$out; \
		signoff run signoff/l1d_bank.toml --only drc --seed $$seed -j 1 --out $$out > $$out.log 2>&1 & run=$$!; \
		waited=0; \
		until [ -f $$out/report.json ] || [ $$(ls $$out/drc/window*.log.cmd 2>/dev/null | wc -l) -gt 0 ]; do \
			sleep 5; waited=$$((waited + 5)); \
			if [ $$waited -ge 900 ]; then echo "drc probe: seed $$seed clipped no window in 900 s"; break; fi; \
		done; \
		pkill -f -- "--out $$out\b"; kill $$run 2>/dev/null; wait $$run 2>/dev/null; \
		$(PYTHON_EXE) scripts/drc_windows.py --list $$out || exit 1; \
	done
