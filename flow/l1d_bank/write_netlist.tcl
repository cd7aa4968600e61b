# l1d_bank netlist of a stage

read_db $::env(BANK_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(BANK_NETLIST)
