# l1d_top outline and pins for the chip

read_db $::env(L1D_TOP_DB)
write_abstract_lef -bloat_occupied_layers $::env(L1D_TOP_LEF)
puts "abstract: LEF of l1d_top in $::env(L1D_TOP_LEF)"
