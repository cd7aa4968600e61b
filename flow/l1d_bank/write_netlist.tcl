# l1d_bank netlist of a stage

read_db $::env(BANK_DB)
write_verilog -remove_cells {TAPCELL*} $::env(BANK_NETLIST)
