# Top wire estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate signal wires by the layers that global routing gave the top's long nets (over 150 um, l1d_top_route_check):
# 19% M2, 12% M3, 27% M4, 11% M5, 21% M6 and 10% M7, weighted by the platform's values of each layer. The platform's
# own figure is fitted to blocks whose wires stay on M2 and M3, and M4 and M5 alone would leave out the third of the
# long wire that the router puts on M2 and M3.
set_wire_rc -signal -resistance 2.45e-2 -capacitance 1.75e-1
set_wire_rc -clock -layers {M4 M5}

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out, so that the drop analysis of
# the bump straps can run
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
