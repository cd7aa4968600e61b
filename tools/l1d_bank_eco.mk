# Bank ECO tools

include tools/tools.mk

# Run synthesis of the bank ECO's patch logic: $(call synthesize_bank_eco_patch,OUT,LIBS,LEFS,FILES)
synthesize_bank_eco_patch = $(GATESYN) tools/synth_l1d_bank_eco_patch.tcl -out $(1) \
	-sdc constraints/l1d_bank_eco/patch.sdc -threads 4 -libs "$(2)" -lefs "$(3)" -files "$(4)"
