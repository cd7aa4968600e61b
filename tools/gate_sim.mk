# Gate-level simulator

include tools/tools.mk

# Compile and run a testbench on netlists, in four states from an unknown start and without timing:
# $(call gate_simulate,FILE_LIST,TOP,SEED,PLUSARGS,THREADS)
gate_simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3) -nospecify --threads $(5) --build-threads $(5) $(4)
