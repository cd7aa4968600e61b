# Gate-level simulation, run from the repository root

include tools/gate_sim.mk

GATE_BUILD := build/gate_sim

# Testbenches, by default the patched copy of revision 2 (flow/signoff.mk); tb/gate for the 1.0 top
GATE_TB ?= tb/gate
GATE_THREADS := 2
GATE_SEED ?= 1
PYTHON ?= python3

# Netlists: the routed ones once they exist, else netlists written from the placed databases
GATE_BANK_FINAL ?= build/l1d_bank/orfs/results/asap7/l1d_bank/base/6_final.v
GATE_TOP_FINAL ?= build/l1d_top/orfs/results/asap7/l1d_top/base/6_final.v
GATE_BANK_DB ?= build/l1d_bank/orfs/results/asap7/l1d_bank/base/3_place.odb
GATE_TOP_DB ?= build/l1d_top/orfs/results/asap7/l1d_top/base/3_6_place_repair_timing.odb
GATE_BANK_NETLIST ?= $(or $(wildcard $(GATE_BANK_FINAL)),$(GATE_BUILD)/netlists/l1d_bank_placed.v)
GATE_TOP_NETLIST ?= $(or $(wildcard $(GATE_TOP_FINAL)),$(GATE_BUILD)/netlists/l1d_top_placed.v)

# MBIST runs on the netlists that the whole sign-off runs judge
GATE_MBIST_BANK_NETLIST ?= $(SIGNOFF_BANK_OUT)/layout/final.v
GATE_MBIST_TOP_NETLIST ?= $(SIGNOFF_TOP_OUT)/layout/final.v

.PHONY: gate_sim gate_netlists gate_scan_bank gate_scan_bank_bad gate_scan_top gate_scan_top_bad \
	gate_reset_top gate_reset_top_bad gate_mbist_one gate_mbist_all gate_mbist_one_bad \
	gate_store_stalls gate_store_stalls_bad

gate_sim: gate_scan_bank gate_scan_bank_bad gate_scan_top gate_scan_top_bad gate_reset_top gate_reset_top_bad \
	gate_mbist_one gate_mbist_all gate_mbist_one_bad

# Netlists of the placed databases
gate_netlists: $(GATE_BUILD)/netlists/l1d_bank_placed.v $(GATE_BUILD)/netlists/l1d_top_placed.v

$(GATE_BUILD)/netlists/l1d_bank_placed.v $(GATE_BUILD)/netlists/l1d_top_placed.v: NUM_CORES = $(GATE_THREADS)

$(GATE_BUILD)/netlists/l1d_bank_placed.v: $(GATE_BANK_DB)
	@mkdir -p $(@D)
	GATE_DB=$< GATE_NETLIST=$@ $(call layout_session,tb/gate/write_netlist.tcl) > $(@:.v=.log) 2>&1

$(GATE_BUILD)/netlists/l1d_top_placed.v: $(GATE_TOP_DB)
	@mkdir -p $(@D)
	GATE_DB=$< GATE_NETLIST=$@ $(call layout_session,tb/gate/write_netlist.tcl) > $(@:.v=.log) 2>&1

# Cell models for every threshold flavour, from the kit's own.
# Every register and latch output is delayed by 10 ps. Clock buffers and clock gates take no time here, so a
# register whose clock passes more of them than its neighbour's would otherwise take that neighbour's new value
# at the same edge.
GATE_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_CELL_SOURCES := $(wildcard $(GATE_CELL_DIR)/asap7sc7p5t_*.v) $(GATE_CELL_DIR)/empty.v
GATE_FLAVOURS := R L SL
GATE_MODELS := $(GATE_BUILD)/models/models.f
GATE_SRAM_MODELS := $(sort $(wildcard tb/macros/*.v))

$(GATE_MODELS): $(GATE_CELL_SOURCES) flow/gate_sim.mk
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for flavour in $(GATE_FLAVOURS); do \
		for source in $(GATE_CELL_SOURCES); do \
			copy=$(@D)/$${flavour}_$$(basename $$source); \
			sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
				-e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #(0.01) (\2, \3);/' $$source > $$copy; \
			echo $$copy; \
		done; \
	done > $@.new
	@test $$(cat $$(cat $@.new) | grep -c 'buf #(0.01)') -gt 0 || { echo "models: no register output found to delay"; exit 1; }
	@mv $@.new $@
	@echo "models: $$(grep -c . $@) files in $(@D), $$(cat $$(cat $@) | grep -c 'buf #(0.01)') register and latch outputs delayed"

# Run one testbench on netlists in its folder, show its report lines and its time, and return its status:
# $(call gate_run,FOLDER,TOP,NETLISTS,TESTBENCH,PLUSARGS)
gate_run = { cat $(GATE_MODELS); printf '%s\n' $(GATE_SRAM_MODELS) $(3) $(4); } > $(1)/files.f && \
	echo "$(2): $(3), log in $(1)/sim.log" && \
	( start=$$(date +%s); \
	$(call gate_simulate,$(1)/files.f,$(2),$(GATE_SEED),$(5),$(GATE_THREADS)) > $(1)/sim.log 2>&1; \
	status=$$?; grep -E "(scan|reset|mbist|stalls): |stuck-at-" $(1)/sim.log; \
	echo "$(2): exit status $$status after $$(( $$(date +%s) - start )) s"; exit $$status )

# Trace a netlist's chains into a table for the testbench: $(call gate_trace,FOLDER,TOP,NETLISTS)
gate_trace = $(PYTHON) tb/gate/trace_scan_chains.py --top $(2) --out $(1)/chains.txt $(3) > $(1)/trace.log; \
	status=$$?; cat $(1)/trace.log; exit $$status

GATE_SCAN_CHECK := $(GATE_TB)/scan_shift_check.sv

# Scan shift through the bank's four chains
gate_scan_bank: $(GATE_MODELS) $(GATE_BANK_NETLIST)
	@mkdir -p $(GATE_BUILD)/scan_bank
	@$(call gate_trace,$(GATE_BUILD)/scan_bank,l1d_bank,$(GATE_BANK_NETLIST))
	@$(call gate_run,$(GATE_BUILD)/scan_bank,scan_shift_bank_tb,$(GATE_BANK_NETLIST),\
		$(GATE_SCAN_CHECK) $(GATE_TB)/scan_shift_bank_tb.sv,+chains=$(GATE_BUILD)/scan_bank/chains.txt +seed=$(GATE_SEED))

# The same on a copy of the bank in which one flop of chain 2 has lost its scan enable
gate_scan_bank_bad: $(GATE_MODELS) $(GATE_BANK_NETLIST)
	@mkdir -p $(GATE_BUILD)/scan_bank_bad
	$(PYTHON) tb/gate/break_netlist.py --top l1d_bank --scan-enable-off 2 600 \
		--out $(GATE_BUILD)/scan_bank_bad/l1d_bank_broken.v $(GATE_BANK_NETLIST)
	@$(call gate_trace,$(GATE_BUILD)/scan_bank_bad,l1d_bank,$(GATE_BUILD)/scan_bank_bad/l1d_bank_broken.v)
	@if $(call gate_run,$(GATE_BUILD)/scan_bank_bad,scan_shift_bank_tb,$(GATE_BUILD)/scan_bank_bad/l1d_bank_broken.v,\
		$(GATE_SCAN_CHECK) $(GATE_TB)/scan_shift_bank_tb.sv,+chains=$(GATE_BUILD)/scan_bank_bad/chains.txt +seed=$(GATE_SEED)); \
	then echo "gate_scan_bank_bad: the broken chain passed"; exit 1; \
	elif grep -q "scan: chain 2 .*FAIL" $(GATE_BUILD)/scan_bank_bad/sim.log; \
	then echo "gate_scan_bank_bad: chain 2 failed, as it must"; \
	else echo "gate_scan_bank_bad: failed, but not on chain 2"; exit 1; fi

# Scan shift through all 36 chains of the top, the banks' included
gate_scan_top: $(GATE_MODELS) $(GATE_BANK_NETLIST) $(GATE_TOP_NETLIST)
	@mkdir -p $(GATE_BUILD)/scan_top
	@$(call gate_trace,$(GATE_BUILD)/scan_top,l1d_top,$(GATE_TOP_NETLIST) $(GATE_BANK_NETLIST))
	@$(call gate_run,$(GATE_BUILD)/scan_top,scan_shift_top_tb,$(GATE_BANK_NETLIST) $(GATE_TOP_NETLIST),\
		$(GATE_SCAN_CHECK) $(GATE_TB)/scan_shift_top_tb.sv,+chains=$(GATE_BUILD)/scan_top/chains.txt +seed=$(GATE_SEED))

# The same on a copy of the top in which one flop of chain 35 has lost its scan enable
gate_scan_top_bad: $(GATE_MODELS) $(GATE_BANK_NETLIST) $(GATE_TOP_NETLIST)
	@mkdir -p $(GATE_BUILD)/scan_top_bad
	$(PYTHON) tb/gate/break_netlist.py --top l1d_top --scan-enable-off 35 1000 \
		--out $(GATE_BUILD)/scan_top_bad/l1d_top_broken.v $(GATE_TOP_NETLIST) $(GATE_BANK_NETLIST)
	@$(call gate_trace,$(GATE_BUILD)/scan_top_bad,l1d_top,$(GATE_BUILD)/scan_top_bad/l1d_top_broken.v $(GATE_BANK_NETLIST))
	@if $(call gate_run,$(GATE_BUILD)/scan_top_bad,scan_shift_top_tb,$(GATE_BANK_NETLIST) $(GATE_BUILD)/scan_top_bad/l1d_top_broken.v,\
		$(GATE_SCAN_CHECK) $(GATE_TB)/scan_shift_top_tb.sv,+chains=$(GATE_BUILD)/scan_top_bad/chains.txt +seed=$(GATE_SEED)); \
	then echo "gate_scan_top_bad: the broken chain passed"; exit 1; \
	elif grep -q "scan: chain 35 .*FAIL" $(GATE_BUILD)/scan_top_bad/sim.log; \
	then echo "gate_scan_top_bad: chain 35 failed, as it must"; \
	else echo "gate_scan_top_bad: failed, but not on chain 35"; exit 1; fi

# Resets from an unknown state on the top
gate_reset_top: $(GATE_MODELS) $(GATE_BANK_NETLIST) $(GATE_TOP_NETLIST)
	@mkdir -p $(GATE_BUILD)/reset_top
	@$(call gate_run,$(GATE_BUILD)/reset_top,reset_top_tb,$(GATE_BANK_NETLIST) $(GATE_TOP_NETLIST),$(GATE_TB)/reset_top_tb.sv,)

# The same on a copy of the top whose l2_link_up register never resets
gate_reset_top_bad: $(GATE_MODELS) $(GATE_BANK_NETLIST) $(GATE_TOP_NETLIST)
	@mkdir -p $(GATE_BUILD)/reset_top_bad
	$(PYTHON) tb/gate/break_netlist.py --top l1d_top --no-reset l2_link_up \
		--out $(GATE_BUILD)/reset_top_bad/l1d_top_broken.v $(GATE_TOP_NETLIST) $(GATE_BANK_NETLIST)
	@if $(call gate_run,$(GATE_BUILD)/reset_top_bad,reset_top_tb,$(GATE_BANK_NETLIST) $(GATE_BUILD)/reset_top_bad/l1d_top_broken.v,\
		$(GATE_TB)/reset_top_tb.sv,); \
	then echo "gate_reset_top_bad: the register without reset passed"; exit 1; \
	elif grep -q "reset: l2_link_up unknown" $(GATE_BUILD)/reset_top_bad/sim.log; \
	then echo "gate_reset_top_bad: l2_link_up stayed unknown, as it must"; \
	else echo "gate_reset_top_bad: failed, but not on l2_link_up"; exit 1; fi

# MBIST from the TAP. The fault runs plant one stuck bit through the macro models' plusargs, and the testbench
# checks the macro and address that MBIST_STAT reports.
GATE_MBIST_NETLISTS := $(GATE_MBIST_BANK_NETLIST) $(GATE_MBIST_TOP_NETLIST)
GATE_MBIST_ONE_FAULT := +mbist_fault=u_bank3.u_data2.u_macro +mbist_fault_addr=91 +mbist_fault_bit=17 \
	+mbist_fault_value=1
GATE_MBIST_ALL_FAULT := +mbist_fault=u_bank6.u_tag1.u_macro +mbist_fault_addr=19 +mbist_fault_bit=40 \
	+mbist_fault_value=0

# Run MBIST in its own folder: $(call gate_mbist,NAME,PLUSARGS)
gate_mbist = mkdir -p $(GATE_BUILD)/mbist_$(1) && \
	$(call gate_run,$(GATE_BUILD)/mbist_$(1),mbist_top_tb,$(GATE_MBIST_NETLISTS),$(GATE_TB)/mbist_top_tb.sv,$(2))

# Macro 32 (bank 3, data way 2) alone, with and without a stuck bit
gate_mbist_one: $(GATE_MODELS) $(GATE_MBIST_NETLISTS)
	@failed=""; \
	$(call gate_mbist,one_pass,+mbist_macro=32 +mbist_expect=pass) || failed="$$failed one_pass"; \
	$(call gate_mbist,one_fault,+mbist_macro=32 $(GATE_MBIST_ONE_FAULT) \
		+mbist_expect=fail +mbist_expect_macro=32 +mbist_expect_addr=91) || failed="$$failed one_fault"; \
	if [ -n "$$failed" ]; then echo "gate_mbist_one: failed:$$failed"; exit 1; fi

# All 80 macros, with and without a stuck bit in macro 65 (bank 6, tag way 1)
gate_mbist_all: $(GATE_MODELS) $(GATE_MBIST_NETLISTS)
	@failed=""; \
	$(call gate_mbist,all_pass,+mbist_all +mbist_expect=pass) || failed="$$failed all_pass"; \
	$(call gate_mbist,all_fault,+mbist_all $(GATE_MBIST_ALL_FAULT) \
		+mbist_expect=fail +mbist_expect_macro=65 +mbist_expect_addr=19) || failed="$$failed all_fault"; \
	if [ -n "$$failed" ]; then echo "gate_mbist_all: failed:$$failed"; exit 1; fi

# The fault run of macro 32 told to expect a pass, which must fail on the reported fault
gate_mbist_one_bad: $(GATE_MODELS) $(GATE_MBIST_NETLISTS)
	@if $(call gate_mbist,one_bad,+mbist_macro=32 $(GATE_MBIST_ONE_FAULT) +mbist_expect=pass); \
	then echo "gate_mbist_one_bad: the planted fault passed"; exit 1; \
	elif grep -q "mbist: FAIL, a pass was expected, MBIST reported a fault at macro 32 address 91" \
		$(GATE_BUILD)/mbist_one_bad/sim.log; \
	then echo "gate_mbist_one_bad: the fault at macro 32 address 91 failed the run, as it must"; \
	else echo "gate_mbist_one_bad: failed, but not on the planted fault"; exit 1; fi

# STORE_STALLS after stores held back at the port, read over AHB-Lite
gate_store_stalls: $(GATE_MODELS) $(GATE_BANK_NETLIST) $(GATE_TOP_NETLIST) $(GATE_TB)/store_stalls_top_tb.sv
	@mkdir -p $(GATE_BUILD)/store_stalls
	@$(call gate_run,$(GATE_BUILD)/store_stalls,store_stalls_top_tb,$(GATE_BANK_NETLIST) $(GATE_TOP_NETLIST),\
		$(GATE_TB)/store_stalls_top_tb.sv,)

# The same on the 1.0 top, which has no STORE_STALLS and must answer ERROR at its address
GATE_RELEASE_TOP_NETLIST ?= build/l1d_top/orfs/results/asap7/l1d_top/base/6_final.v

gate_store_stalls_bad: $(GATE_MODELS) $(GATE_BANK_NETLIST) $(GATE_RELEASE_TOP_NETLIST) $(GATE_TB)/store_stalls_top_tb.sv
	@mkdir -p $(GATE_BUILD)/store_stalls_bad
	@if $(call gate_run,$(GATE_BUILD)/store_stalls_bad,store_stalls_top_tb,$(GATE_BANK_NETLIST) $(GATE_RELEASE_TOP_NETLIST),\
		$(GATE_TB)/store_stalls_top_tb.sv,); \
	then echo "gate_store_stalls_bad: the 1.0 top passed"; exit 1; \
	elif grep -q "stalls: FAIL, STORE_STALLS read after the stores answered ERROR" $(GATE_BUILD)/store_stalls_bad/sim.log; \
	then echo "gate_store_stalls_bad: the 1.0 top answered ERROR for STORE_STALLS, as it must"; \
	else echo "gate_store_stalls_bad: failed, but not on STORE_STALLS"; exit 1; fi
