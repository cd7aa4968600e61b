# cudweed-l1d

.DEFAULT_GOAL := help

include tools/tools.mk
include flow/l1d_bank.mk
include flow/l1d_top.mk
include flow/l1d_top_rev2.mk
include flow/l1d_bank_eco.mk
include tb/tb.mk
include tests/tests.mk
include flow/signoff.mk
include flow/views.mk
-include flow/gate_sim.mk
-include model/murphi/model.mk

CI_OUT := build/ci
# Cores of the sign-off command's function runs in CI, which run one after another
CI_JOBS ?= 12

.PHONY: help ci ci-function ci-bank ci-top ci-early signoff-bank signoff-top

help:
	@echo "make ci            checks run on every landing"
	@echo "make bench         the testbench's twelve runs on the RTL"
	@echo "make unit          the bank and south strip unit testbenches"
	@echo "make model         the protocol models"
	@echo "make l1d_bank_place, l1d_top_place   each level through placement"

# Bench, coverage, design and lock at both levels of 1.0, on the bank ECO and on revision 2, mutants on the bank ECO
# and revision 2, and the unit testbenches, the counters' on both revisions. The 1.0 levels keep their bench and
# coverage; their mutants were judged at their release.
ci-function:
	$(MAKE) --no-print-directory unit
	signoff run signoff/l1d_bank.toml --only lock,design,bench,coverage -j $(CI_JOBS) --out $(CI_OUT)/bank_function
	signoff run signoff/l1d_top.toml --only lock,design,bench,coverage -j $(CI_JOBS) --out $(CI_OUT)/top_function
	$(MAKE) --no-print-directory l1d_top_rev2_sources
	$(MAKE) --no-print-directory unit-counters unit-counters-bad
	signoff run signoff/l1d_bank_eco.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) \
		--out $(CI_OUT)/bank_eco_function
	signoff run signoff/l1d_top_rev2.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) \
		--out $(CI_OUT)/top_rev2_function

# The bank through placement, its floorplan check, equivalence and views for the top
ci-bank:
	$(MAKE) --no-print-directory l1d_bank_def
	$(MAKE) --no-print-directory l1d_bank_check
	$(MAKE) --no-print-directory l1d_bank_check_bad
	$(MAKE) --no-print-directory signoff_targets_bad
	$(MAKE) --no-print-directory l1d_bank_equivalence
	$(MAKE) --no-print-directory l1d_bank_abstract

# The top's own logic synthesized against the bank's views, in 1.0 and in revision 2, and the patched bank and the
# bank ECO's patch logic
ci-top: ci-bank
	$(MAKE) --no-print-directory l1d_top_synth
	$(MAKE) --no-print-directory l1d_top_rev2_sources l1d_bank_eco_synth l1d_bank_eco_patch
	$(MAKE) --no-print-directory l1d_top_rev2_synth l1d_top_rev2_patch
	$(MAKE) --no-print-directory eco_windows_bad

# Constraints and taps before routing, at both levels
ci-early: ci-bank ci-top
	signoff run signoff/l1d_bank.toml --early build/l1d_bank/l1d_bank_placed.def --out $(CI_OUT)/bank_early
	signoff run signoff/l1d_bank_eco.toml --early build/l1d_bank_eco/synth/l1d_bank.v --out $(CI_OUT)/bank_eco_early
	signoff run signoff/l1d_top.toml --early build/l1d_top/synth/l1d_top.v --out $(CI_OUT)/top_early
	signoff run signoff/l1d_top_rev2.toml --early build/l1d_top_rev2/synth/l1d_top.v --out $(CI_OUT)/top_rev2_early

ci: ci-function ci-bank ci-top ci-early
	@echo "ci: all steps passed"
