# Revision 2 tools

include tools/tools.mk

# Run synthesis of the revision 2 patch logic: $(call synthesize_rev2_patch,OUT,LIBS,LEFS,FILES)
synthesize_rev2_patch = $(GATESYN) tools/synth_l1d_rev2_patch.tcl -out $(1) -sdc constraints/l1d_top_rev2/patch.sdc \
	-threads 4 -libs "$(2)" -lefs "$(3)" -files "$(4)"
