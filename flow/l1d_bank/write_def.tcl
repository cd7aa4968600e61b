# l1d_bank DEF of a stage

read_db $::env(BANK_DB)
write_def $::env(BANK_DEF)
