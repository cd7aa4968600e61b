# Sign-off of both levels, flat timing and the target checks

include tools/tools.mk

PYTHON ?= python3
SIGNOFF_BANK_OUT ?= build/signoff_bank
SIGNOFF_TOP_OUT ?= build/signoff_top
SIGNOFF_JOBS ?= 4
SIGNOFF_PLATFORM := $(FLOW_HOME)/platforms/asap7

# Final targets of the layout flows and the gate-level simulations, run by name. The bank's give its GDS, the DEF
# and netlist that sign-off reads and the abstract from the routed bank; the top's give its merged GDS and the
# bump feed points.
SIGNOFF_BANK_LAYOUT ?= l1d_bank_final l1d_bank_final_def l1d_bank_abstract
SIGNOFF_TOP_LAYOUT ?= l1d_top_gds l1d_top_bumps
SIGNOFF_GATE_SIMS ?= gate_scan_bank gate_scan_top gate_reset_top gate_mbist_one gate_mbist_all

.PHONY: signoff signoff_bank signoff_top flat_timing signoff_targets signoff_targets_bad signoff_force

signoff_force:

# Whole sign-off runs, the bank first, since the top's levels check reads its verdict
signoff_bank:
	signoff run signoff/l1d_bank.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_BANK_OUT)

signoff_top:
	signoff run signoff/l1d_top.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_TOP_OUT)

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
flat_libs = $(foreach vt,$(FLAT_VT),$(FLAT_OUT)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1).lib \
	$(foreach kind,AO INVBUF OA SIMPLE,\
	$(firstword $(wildcard $(SIGNOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_$(1)_nldm_2*.lib*)))) \
	$(foreach sram,$(FLAT_SRAMS),$(SIGNOFF_PLATFORM)/lib/NLDM/$(sram).lib)
FLAT_LIBS_ss := $(call flat_libs,SS)
FLAT_LIBS_ff := $(call flat_libs,FF)
FLAT_SEQ_LIBS := $(filter $(FLAT_OUT)/liberty/%,$(FLAT_LIBS_ss) $(FLAT_LIBS_ff))

# Drop the condition on the clock gates' falling arc. With it, OpenSTA passes no rising edge through a gate whose SE
# is held at 1 (scan shift), and every register behind it goes untimed.
$(FLAT_OUT)/liberty/asap7sc7p5t_SEQ_%.lib:
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d;}' \
		$(firstword $(wildcard $(SIGNOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$*_nldm_2*.lib) missing-SEQ-$*.lib) > $@.new
	mv $@.new $@

# One session for each mode and corner
FLAT_RESULTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/$(mode)_$(corner).txt))

$(FLAT_OUT)/%.txt: signoff_force $(FLAT_SEQ_LIBS)
	@echo "flat timing: $*"
	FLAT_MODE=$(firstword $(subst _, ,$*)) FLAT_CORNER=$(lastword $(subst _, ,$*)) FLAT_OUT=$(FLAT_OUT) \
		FLAT_CLOCK=$(FLAT_CLOCK) FLAT_LIBS="$(FLAT_LIBS_$(lastword $(subst _, ,$*)))" \
		FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
		FLAT_BANK_SPEF=$(FLAT_BANK_SPEF_$(lastword $(subst _, ,$*))) \
		FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(lastword $(subst _, ,$*))) \
		$(call layout_session,flow/flat_timing.tcl) > $(FLAT_OUT)/$*.log 2>&1 || { tail -20 $(FLAT_OUT)/$*.log; exit 1; }

# Every mode and corner, failing on any negative slack once all have run
flat_timing: $(FLAT_RESULTS)
	@cat $(FLAT_RESULTS) > $(FLAT_OUT)/summary.txt
	@cat $(FLAT_OUT)/summary.txt
	@if grep -q "WNS -" $(FLAT_OUT)/summary.txt; then \
		echo "flat timing: negative slack, paths in $(FLAT_OUT)/*.rpt"; exit 1; fi
	@echo "flat timing: no negative slack"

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

# Every level from the checkout to GDS, then each sign-off step. A failing step does not stop the later ones,
# so that one run lists every miss.
SIGNOFF_STEPS ?= signoff_bank signoff_top flat_timing signoff_targets $(SIGNOFF_GATE_SIMS)
SIGNOFF_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

signoff:
	$(SIGNOFF_MAKE) $(SIGNOFF_BANK_LAYOUT)
	$(SIGNOFF_MAKE) $(SIGNOFF_TOP_LAYOUT)
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
		echo "signoff: $$step"; \
		$(SIGNOFF_MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"
