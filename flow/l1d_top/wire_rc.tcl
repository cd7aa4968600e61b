# Top wire estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate wires on M4 and M5, where the router puts the top's long buses. The platform's figures are fitted to
# blocks whose wires stay on M2 and M3, and give them 1.6 times the resistance.
set_wire_rc -signal -layers {M4 M5}
set_wire_rc -clock -layers {M4 M5}

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out, so that the drop analysis of
# the bump straps can run
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
