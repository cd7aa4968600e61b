# Top tools

include tools/tools.mk

# Run synthesis of the top: $(call synthesize_top,OUT,LIBS,LEFS,FILES,INCLUDES,THREADS)
synthesize_top = $(GATESYN) tools/synth_l1d_top.tcl -out $(1) -sdc constraints/l1d_top/func.sdc \
	-threads $(6) -libs "$(2)" -lefs "$(3)" -files "$(4)" -include "$(5)"

# Clock tree options of the layout tool, whose tree builder spends skew on timing unless a limit bounds it
L1D_TOP_CTS_ARGS = -max_skew 30

# Layout tool settings, one command in each pair of braces, run by the first layout hook and kept in the database
# The tool's repair buffers nets that run over or into the banks against crosstalk, which no sign-off limit asks
# for. At the global route it put 40,913 buffers into 35,089 nets, and the routes overflowed by 94,042 tracks.
# Repair spends area on setup as the tool's own message (RSZ-9933) suggests where the core has room, as the top's
# margins and channels do, and long late nets on the global routes get wider wires and free tracks beside them.
L1D_TOP_TOOL_TCL = {set_signoff_parts -noise_cures 0} {set_opt_config -area_per_period 20 -wide_late_nets 2}

# Layout tool step after detailed route, run by the flow's hook in the same way, with the hook's extraction options
# The repair on extracted parasitics reroutes what it changes and undoes rounds that lose. Global-route repair
# left repeaters 250 um apart on a few of the fill bus wires, which the extracted routes read 30 to 50 ps slower.
# Sign-off's own extraction reads the long wires 20 to 41 ps slower than this repair does (fill bus into u_bank0,
# load addresses into u_bank7), so a second call asks for a margin. Given at once, the margin made the repair stop
# at -46.8 ps instead of +5.2 ps.
L1D_TOP_ROUTED_TOOL_TCL = {repair_routed_timing -hold_margin 10 -extract_args [set extraction]} \
	{repair_routed_timing -setup_margin 45 -hold_margin 10 -extract_args [set extraction]}
