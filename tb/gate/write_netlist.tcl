# Netlist of a layout stage

read_db $::env(GATE_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(GATE_NETLIST)
