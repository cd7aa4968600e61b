# Top tools

include tools/tools.mk

# Run synthesis of the top: $(call synthesize_top,OUT,LIBS,LEFS,FILES,INCLUDES,THREADS)
synthesize_top = $(GATESYN) tools/synth_l1d_top.tcl -out $(1) -sdc constraints/l1d_top/func.sdc \
	-threads $(6) -libs "$(2)" -lefs "$(3)" -files "$(4)" -include "$(5)"
