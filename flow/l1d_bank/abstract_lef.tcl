# l1d_bank outline and pins for the top

read_db $::env(BANK_DB)
write_abstract_lef -bloat_occupied_layers $::env(BANK_LEF)
