# Hand-off views of the bank and the top

# Read after the make files of both levels and of sign-off, whose rules make the sources below
VIEWS_DIR ?= build/views
VIEWS_BANK ?= $(BANK)
VIEWS_TOP ?= $(L1D_TOP_BUILD)
VIEWS_SIGNOFF_BANK ?= $(SIGNOFF_BANK_OUT)
VIEWS_SIGNOFF_TOP ?= $(SIGNOFF_TOP_OUT)
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_NOTES := $(VIEWS_LOGS)/notes
VIEWS_MANIFEST := $(VIEWS_DIR)/MANIFEST.txt
VIEWS_CORNERS := ss tt ff

# Sources, named as the layout rules name them so that make builds whatever is missing
VIEWS_BANK_RESULTS = $(abspath $(VIEWS_BANK))/orfs/results/asap7/l1d_bank/base
VIEWS_TOP_RESULTS = $(abspath $(VIEWS_TOP))/orfs/results/asap7/l1d_top/base
VIEWS_TOP_FINAL = $(VIEWS_TOP_RESULTS)/6_final.def

# Modes as sign-off times them, one SDC file each
VIEWS_BANK_MODES := $(basename $(notdir $(shell sed -n 's/^sdc = \["\([^"]*\)"\]$$/\1/p' $(BANK_SIGNOFF))))
VIEWS_TOP_MODES := $(basename $(notdir $(shell sed -n 's/^sdc = \["\([^"]*\)"\]$$/\1/p' $(SIGNOFF_TOP_CONFIG))))

# Kit libraries of the top at one corner, as in $(call views_top_libs,SS). The SLVT cells come from the swap
# after routing.
VIEWS_TOP_VT := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/l1d_top/config.mk) SLVT
views_top_libs = $(foreach vt,$(VIEWS_TOP_VT),$(foreach kind,AO INVBUF OA SEQ SIMPLE,$(firstword \
	$(wildcard $(L1D_TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_$(1)_nldm_2*.lib*) missing-$(kind)-$(vt)-$(1).lib)))
VIEWS_KIT_ss := SS
VIEWS_KIT_tt := TT
VIEWS_KIT_ff := FF

VIEWS_BANK_FILES := $(addprefix $(VIEWS_DIR)/l1d_bank/,l1d_bank.lef $(VIEWS_CORNERS:%=l1d_bank_%.lib) l1d_bank.v \
	$(VIEWS_CORNERS:%=l1d_bank_%.spef) $(VIEWS_BANK_MODES:%=l1d_bank_%.sdc) l1d_bank.gds)
VIEWS_TOP_FILES := $(addprefix $(VIEWS_DIR)/l1d_top/,l1d_top.lef $(VIEWS_CORNERS:%=l1d_top_%.lib) l1d_top.v \
	$(VIEWS_CORNERS:%=l1d_top_%.spef) $(VIEWS_TOP_MODES:%=l1d_top_%.sdc) l1d_top.gds)

# Copy a source into the views folder with its note for the manifest: $(call views_copy,SOURCE,BASIS)
define views_copy
	@rm -f $(VIEWS_MANIFEST)
	@mkdir -p $(@D) $(VIEWS_NOTES)
	@test -s $(1) || { echo "views: $(1) is missing or empty"; exit 1; }
	cp $(1) $@.new
	mv $@.new $@
	@printf '%s\t%s\n' '$(1)' '$(2)' > $(VIEWS_NOTES)/$(@F)
endef

# Run a layout session into $@, with its log, and write the manifest note:
# $(call views_session,SETTINGS,SCRIPT,LOG,SOURCE,BASIS)
define views_session
	@rm -f $(VIEWS_MANIFEST)
	@mkdir -p $(@D) $(VIEWS_NOTES) $(VIEWS_LOGS)
	$(strip $(1)) $(call layout_session,$(strip $(2))) > $(VIEWS_LOGS)/$(strip $(3)).log 2>&1 || { \
		tail -20 $(VIEWS_LOGS)/$(strip $(3)).log; exit 1; }
	@test -s $@.new || { echo "views: $(strip $(2)) wrote nothing, log in $(VIEWS_LOGS)/$(strip $(3)).log"; exit 1; }
	mv $@.new $@
	@printf '%s\t%s\n' '$(subst ','\'',$(strip $(4)))' '$(strip $(5))' > $(VIEWS_NOTES)/$(@F)
endef

.PHONY: views views_bank views_top views_bad

# Make the bank's views first, since the top's layout and sign-off read the bank's abstract, GDS and sign-off report
# and their rules do not name them
VIEWS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

views:
	$(VIEWS_MAKE) views_bank
	$(VIEWS_MAKE) views_top
	$(VIEWS_MAKE) $(VIEWS_MANIFEST)
	@echo "views: $(words $(VIEWS_BANK_FILES) $(VIEWS_TOP_FILES)) files in $(VIEWS_DIR), listed in $(VIEWS_MANIFEST)"

views_bank: $(VIEWS_BANK_FILES)

views_top: $(VIEWS_TOP_FILES)

# Bank abstract, netlist and GDS, copied from the bank's layout rules
$(VIEWS_DIR)/l1d_bank/l1d_bank.lef: $(VIEWS_BANK)/abstract/l1d_bank.lef
	$(call views_copy,$<,exact)

$(VIEWS_DIR)/l1d_bank/l1d_bank_%.lib: $(VIEWS_BANK)/abstract/l1d_bank_%.lib
	$(call views_copy,$<,estimate)

$(VIEWS_DIR)/l1d_bank/l1d_bank.v: $(VIEWS_BANK)/l1d_bank_final.v
	$(call views_copy,$<,exact)

$(VIEWS_DIR)/l1d_bank/l1d_bank.gds: $(VIEWS_BANK)/l1d_bank_final.gds
	$(call views_copy,$<,exact)

# Top GDS with the banks merged, and netlist, from the top's final stage
$(VIEWS_DIR)/l1d_top/l1d_top.gds: $(VIEWS_TOP_RESULTS)/6_final.gds
	$(call views_copy,$<,exact)

$(VIEWS_DIR)/l1d_top/l1d_top.v: $(VIEWS_TOP_FINAL)
	$(call views_copy,$(VIEWS_TOP_RESULTS)/6_final.v,exact)

# Parasitics from sign-off's own extraction of each level, one file per corner
$(VIEWS_DIR)/l1d_bank/l1d_bank_%.spef: $(VIEWS_SIGNOFF_BANK)/parasitics/SS.spef
	$(call views_copy,$(VIEWS_SIGNOFF_BANK)/parasitics/$(VIEWS_KIT_$*).spef,exact)

$(VIEWS_DIR)/l1d_top/l1d_top_%.spef: $(VIEWS_SIGNOFF_TOP)/parasitics/SS.spef
	$(call views_copy,$(VIEWS_SIGNOFF_TOP)/parasitics/$(VIEWS_KIT_$*).spef,exact)

# Run a level's sign-off where its run is missing or older than the layout that it extracts. Sign-off reads the
# layout from the paths in its configuration, so a run is refused for a layout taken from anywhere else. Its
# verdict does not stop the views, which need only its parasitics.
views_signoff_def = $(abspath $(shell sed -n 's/^def = "\([^"]*\)"$$/\1/p' $(1)))

$(VIEWS_SIGNOFF_BANK)/parasitics/SS.spef: $(VIEWS_BANK)/l1d_bank_final.def
	@test "$(abspath $<)" = "$(call views_signoff_def,$(BANK_SIGNOFF))" || { \
		echo "views: no current sign-off run of $< in $(VIEWS_SIGNOFF_BANK), and sign-off reads another layout"; exit 1; }
	$(MAKE) --no-print-directory signoff_bank SIGNOFF_BANK_OUT=$(VIEWS_SIGNOFF_BANK) \
		|| echo "views: the bank's sign-off did not pass, its parasitics are taken all the same"
	@test -s $@ || { echo "views: sign-off wrote no $@"; exit 1; }

$(VIEWS_SIGNOFF_TOP)/parasitics/SS.spef: $(VIEWS_TOP_FINAL)
	@test "$<" = "$(call views_signoff_def,$(SIGNOFF_TOP_CONFIG))" || { \
		echo "views: no current sign-off run of $< in $(VIEWS_SIGNOFF_TOP), and sign-off reads another layout"; exit 1; }
	$(MAKE) --no-print-directory signoff_top SIGNOFF_TOP_OUT=$(VIEWS_SIGNOFF_TOP) \
		|| echo "views: the top's sign-off did not pass, its parasitics are taken all the same"
	@test -s $@ || { echo "views: sign-off wrote no $@"; exit 1; }

# Constraints of each mode, written on the final layout with sign-off's slow-corner parasitics
$(VIEWS_DIR)/l1d_bank/l1d_bank_%.sdc: constraints/l1d_bank/%.sdc $(wildcard constraints/l1d_bank/*.sdc) \
		$(VIEWS_BANK_RESULTS)/6_final.odb $(VIEWS_SIGNOFF_BANK)/parasitics/SS.spef flow/views_sdc.tcl
	$(call views_session,VIEWS_LIBS="$(BANK_LIBS_ss)" VIEWS_DB=$(VIEWS_BANK_RESULTS)/6_final.odb \
		VIEWS_SPEF=$(VIEWS_SIGNOFF_BANK)/parasitics/SS.spef VIEWS_MODE_SDC=$< VIEWS_SDC=$@.new,\
		flow/views_sdc.tcl,l1d_bank_$*_sdc,$< on $(VIEWS_BANK_RESULTS)/6_final.odb with SS.spef,exact)

$(VIEWS_DIR)/l1d_top/l1d_top_%.sdc: constraints/l1d_top/%.sdc $(wildcard constraints/l1d_top/*.sdc) $(VIEWS_TOP_FINAL) \
		$(VIEWS_SIGNOFF_TOP)/parasitics/SS.spef $(VIEWS_DIR)/l1d_bank/l1d_bank_ss.lib flow/views_sdc.tcl
	$(call views_session,VIEWS_LIBS="$(call views_top_libs,SS) $(VIEWS_DIR)/l1d_bank/l1d_bank_ss.lib" \
		VIEWS_DB=$(VIEWS_TOP_RESULTS)/6_final.odb VIEWS_SPEF=$(VIEWS_SIGNOFF_TOP)/parasitics/SS.spef \
		VIEWS_MODE_SDC=$< VIEWS_SDC=$@.new,flow/views_sdc.tcl,l1d_top_$*_sdc,$< on $(VIEWS_TOP_RESULTS)/6_final.odb with SS.spef,exact)

# Top abstract: LEF, and a timing view for each corner, each from a session of its own
$(VIEWS_DIR)/l1d_top/l1d_top.lef: $(VIEWS_TOP_FINAL) flow/l1d_top/abstract_lef.tcl
	$(call views_session,L1D_TOP_DB=$(VIEWS_TOP_RESULTS)/6_final.odb L1D_TOP_LEF=$@.new,\
		flow/l1d_top/abstract_lef.tcl,l1d_top_lef,$(VIEWS_TOP_RESULTS)/6_final.odb,exact)

# Take the layout's constraints without the input drivers, because a timing view counts a driver's delay into
# every arc and the chip adds its own
$(VIEWS_LOGS)/l1d_top_abstract.sdc: constraints/l1d_top/flow.sdc constraints/l1d_top/l1d_top.sdc
	@mkdir -p $(@D)
	@grep -qx 'source constraints/l1d_top/l1d_top.sdc' constraints/l1d_top/flow.sdc || { \
		echo "views: constraints/l1d_top/flow.sdc no longer sources l1d_top.sdc"; exit 1; }
	{ grep -vx 'source constraints/l1d_top/l1d_top.sdc' constraints/l1d_top/flow.sdc; \
		sed '/^set_driving_cell /d' constraints/l1d_top/l1d_top.sdc; } > $@.new
	mv $@.new $@

$(VIEWS_DIR)/l1d_top/l1d_top_%.lib: $(VIEWS_TOP_FINAL) $(VIEWS_DIR)/l1d_bank/l1d_bank_%.lib \
		$(VIEWS_SIGNOFF_TOP)/parasitics/SS.spef $(VIEWS_LOGS)/l1d_top_abstract.sdc flow/l1d_top/abstract.tcl
	$(call views_session,L1D_TOP_LIBS="$(call views_top_libs,$(VIEWS_KIT_$*)) $(VIEWS_DIR)/l1d_bank/l1d_bank_$*.lib" \
		L1D_TOP_DB=$(VIEWS_TOP_RESULTS)/6_final.odb L1D_TOP_SPEF=$(VIEWS_SIGNOFF_TOP)/parasitics/$(VIEWS_KIT_$*).spef \
		L1D_TOP_ABSTRACT_SDC=$(VIEWS_LOGS)/l1d_top_abstract.sdc L1D_TOP_CORNER=$* L1D_TOP_VIEW=$@.new,\
		flow/l1d_top/abstract.tcl,l1d_top_$*_lib,$(VIEWS_TOP_RESULTS)/6_final.odb with sign-off's $(VIEWS_KIT_$*).spef and l1d_bank_$*.lib,estimate)
	@grep "^abstract:" $(VIEWS_LOGS)/l1d_top_$*_lib.log

# Manifest of every view, written last, so that a folder without one is incomplete
$(VIEWS_MANIFEST): $(VIEWS_BANK_FILES) $(VIEWS_TOP_FILES)
	@test $(words $(VIEWS_BANK_MODES)) -eq $$(grep -c '^\[\[mode\]\]' $(BANK_SIGNOFF)) \
		-a $(words $(VIEWS_TOP_MODES)) -eq $$(grep -c '^\[\[mode\]\]' signoff/l1d_top.toml) || { \
		echo "views: a sign-off mode has other than one SDC file"; exit 1; }
	@{ echo "Hand-off views of l1d_bank and l1d_top"; echo; \
		echo "checkout: $$(git rev-parse --short HEAD)$$(git status --porcelain --untracked-files=no | grep -q . && echo ', with uncommitted changes')"; \
		echo "basis: 'estimate' marks a view that rests on the SRAMs' typical-only Liberty, which stands in at every corner"; \
		echo; printf '%-28s %12s  %-9s %s\n' view bytes basis source; \
		for view in $^; do \
			IFS="$$(printf '\t')" read -r source basis < $(VIEWS_NOTES)/$${view##*/}; \
			printf '%-28s %12s  %-9s %s\n' $${view#$(VIEWS_DIR)/} $$(stat -c %s $$view) $$basis "$$(echo "$$source" | sed 's|$(CURDIR)/||g')"; \
		done; } > $@.new
	mv $@.new $@
	@cat $@

# A missing source must stop the target and leave no manifest. The case takes the bank's sources from a folder
# that holds all of them but the netlist, and the top's from an empty one, so that nothing is built if it passes.
VIEWS_BAD_DIR ?= build/views_bad

views_bad: $(VIEWS_BANK)/abstract/l1d_bank.lef $(VIEWS_CORNERS:%=$(VIEWS_BANK)/abstract/l1d_bank_%.lib) \
		$(VIEWS_BANK)/l1d_bank_final.def $(VIEWS_BANK)/l1d_bank_final.gds
	@rm -rf $(VIEWS_BAD_DIR)
	@mkdir -p $(VIEWS_BAD_DIR)/bank $(VIEWS_BAD_DIR)/top
	@cd $(VIEWS_BAD_DIR)/bank && for source in abstract orfs l1d_bank_final.def l1d_bank_final.gds; do \
		ln -s $(abspath $(VIEWS_BANK))/$$source $$source; done
	@if $(MAKE) --no-print-directory views VIEWS_DIR=$(VIEWS_BAD_DIR)/views VIEWS_BANK=$(VIEWS_BAD_DIR)/bank \
		VIEWS_TOP=$(VIEWS_BAD_DIR)/top > $(VIEWS_BAD_DIR)/make.log 2>&1; then \
		echo "views passed without the bank's netlist"; exit 1; fi
	@grep -q "No rule to make target '$(VIEWS_BAD_DIR)/bank/l1d_bank_final.v'" $(VIEWS_BAD_DIR)/make.log || { \
		tail -5 $(VIEWS_BAD_DIR)/make.log; echo "views failed, but not on the missing netlist"; exit 1; }
	@test ! -e $(VIEWS_BAD_DIR)/views/MANIFEST.txt || { echo "views wrote a manifest without the netlist"; exit 1; }
	@grep "No rule" $(VIEWS_BAD_DIR)/make.log
	@echo "views failed on the missing bank netlist and wrote no manifest, as it must"
