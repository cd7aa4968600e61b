# Testbench build and runs, included from the repository root

TB_BUILD := build/tb
TB_TOP := l1d_tb
TB_PERIOD_NS := 1.176
TB_THREADS := 4

TB_RTL_DIR := rtl
TB_RTL := $(sort $(shell find $(TB_RTL_DIR) -name '*.v'))
TB_MACROS := $(sort $(wildcard tb/macros/*.v))
TB_SOURCES := model/l1d_model.sv tb/l1d_tb_pkg.sv tb/l1d_tb_core.sv tb/l1d_tb_l2.sv \
	tb/l1d_tb_ahb.sv tb/l1d_tb_tap.sv tb/l1d_tb.sv
TB_BINARY := $(TB_BUILD)/obj_dir/V$(TB_TOP)
TB_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	--x-initial unique --x-assign unique --output-split-cfuncs 1000 \
	-j $(TB_THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

# The twelve runs, one plusargs string each. The races run ends with the FillAck ordering sweep.
TB_RUNS := \
	+test=workload \
	+test=fill_burst \
	+test=random@+seed=1 \
	+test=random@+seed=2 \
	+test=races \
	+test=reset_core \
	+test=reset_fabric \
	+test=mbist_one@+mbist_fault=u_bank3.u_data2.u_macro@+mbist_fault_addr=91@+mbist_fault_bit=17@+mbist_fault_value=1@+mbist_expect_macro=32 \
	+test=mbist_all@+mbist_fault=u_bank6.u_tag1.u_macro@+mbist_fault_addr=19@+mbist_fault_bit=40@+mbist_fault_value=0@+mbist_expect_macro=65 \
	+test=registers \
	+test=tap \
	+test=miss_stream

.PHONY: bench bench-one bench-build bench-bad bench-bank

bench-build: $(TB_BINARY)

$(TB_BINARY): $(TB_RTL) $(TB_MACROS) $(TB_SOURCES) tb/tb.mk
	@mkdir -p $(TB_BUILD)
	@echo "building the testbench"
	verilator $(TB_FLAGS) --top-module $(TB_TOP) -I$(TB_RTL_DIR)/lib --Mdir $(TB_BUILD)/obj_dir \
		$(TB_RTL) $(TB_MACROS) $(TB_SOURCES) > $(TB_BUILD)/verilator.log 2>&1 \
		|| { tail -30 $(TB_BUILD)/verilator.log; exit 1; }

# Run every entry, report each verdict and time, fail if any run fails
bench: $(TB_BINARY)
	@failed=0; total_start=$$(date +%s.%N); \
	for entry in $(TB_RUNS); do \
		args=$$(echo $$entry | tr '@' ' '); \
		name=$$(echo $$entry | sed 's/^+//; s/@+/,/g'); \
		log=$(TB_BUILD)/$$(echo $$name | tr '=,/' '-_-' | cut -c1-60).log; \
		start=$$(date +%s.%N); \
		$(TB_BINARY) +verilator+seed+1 $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
		[ -n "$$verdict" ] || verdict="BENCH FAIL (no verdict)"; \
		grep -q '^BENCH FAIL\|%Error\|Assertion failed' $$log && verdict="BENCH FAIL"; \
		printf '%-34s %-10s %6.2f s\n' "$$(echo $$name | cut -c1-34)" "$$verdict" $$seconds; \
		grep -h '^FIGURE' $$log | grep -v 'FIGURE cycles' | sed 's/^/    /'; \
		case "$$verdict" in "BENCH PASS") ;; *) failed=1; grep -m 5 '^ERROR' $$log | sed 's/^/    /';; esac; \
	done; \
	printf 'all runs: %.2f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$failed

# The bank alone, for the port rules that the top cannot show
TB_BANK_BUILD := build/tb_bank
TB_BANK_BINARY := $(TB_BANK_BUILD)/obj_dir/Vl1d_bank_tb
TB_BANK_RTL := $(sort $(wildcard $(TB_RTL_DIR)/bank/*.v $(TB_RTL_DIR)/lib/*.v))

$(TB_BANK_BINARY): $(TB_BANK_RTL) $(TB_MACROS) tb/l1d_bank_tb.sv tb/tb.mk
	@mkdir -p $(TB_BANK_BUILD)
	@echo "building the bank testbench"
	verilator $(TB_FLAGS) --top-module l1d_bank_tb -I$(TB_RTL_DIR)/lib \
		--Mdir $(TB_BANK_BUILD)/obj_dir $(TB_BANK_RTL) $(TB_MACROS) tb/l1d_bank_tb.sv \
		> $(TB_BANK_BUILD)/verilator.log 2>&1 || { tail -30 $(TB_BANK_BUILD)/verilator.log; exit 1; }

TB_BANK_RUNS := +test=reset +test=zero_mask_store +test=fillack_then_request

bench-bank: $(TB_BANK_BINARY)
	@failed=0; \
	for run in $(TB_BANK_RUNS); do \
		log=$(TB_BANK_BUILD)/$$(echo $$run | sed 's/^+test=//').log; \
		$(TB_BANK_BINARY) +verilator+seed+1 $$run +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
		grep '^\[\|^ERROR\|^BENCH' $$log; \
		grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL\|%Error' $$log || failed=1; \
	done; \
	exit $$failed

# One run, for example make bench-one TEST="+test=races"
bench-one: $(TB_BINARY)
	$(TB_BINARY) +verilator+seed+1 $(TEST) +period_ns=$(TB_PERIOD_NS)

# Plant each fault of tb/faults in a copy of the RTL, build, run, and pass only if the
# check named in the script fires. Each build takes minutes, so this is not part of ci.
TB_BAD_BUILD := build/tb_bad
TB_FAULTS := $(sort $(wildcard tb/faults/*.sed))

bench-bad:
	@failed=0; \
	for fault in $(TB_FAULTS); do \
		name=$$(basename $$fault .sed); \
		dir=$(TB_BAD_BUILD)/$$name; \
		file=$$(sed -n 's/^# file: //p' $$fault); \
		run=$$(sed -n 's/^# run: //p' $$fault); \
		expect=$$(sed -n 's/^# expect: //p' $$fault); \
		rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
		if ! sed -i -f $$fault $$dir/$$file || cmp -s $$file $$dir/$$file; then \
			echo "$$name: the script changed nothing in $$file"; failed=1; continue; \
		fi; \
		echo "building $$name"; \
		if ! verilator $(TB_FLAGS) --top-module $(TB_TOP) -I$$dir/rtl/lib --Mdir $$dir/obj_dir \
			$$(find $$dir/rtl -name '*.v' | sort) $(TB_MACROS) $(TB_SOURCES) > $$dir/verilator.log 2>&1; then \
			echo "$$name: build failed"; tail -5 $$dir/verilator.log; failed=1; continue; \
		fi; \
		$$dir/obj_dir/V$(TB_TOP) +verilator+seed+1 $$run +period_ns=$(TB_PERIOD_NS) > $$dir/run.log 2>&1; \
		if grep -q "^ERROR.*$$expect" $$dir/run.log; then \
			echo "$$name: caught by '$$expect'"; \
			grep -m 1 "^ERROR.*$$expect" $$dir/run.log | sed 's/^/    /'; \
		else \
			echo "$$name: not caught"; failed=1; \
			grep -m 5 '^ERROR' $$dir/run.log | sed 's/^/    /'; \
		fi; \
	done; \
	exit $$failed
