# Layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(L1D_TOP_DEF)

# Draw the cells, banks and pins without the grid
save_image -resolution 0.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Misc/Detailed view} true} $::env(L1D_TOP_IMAGE)
puts "picture written to $::env(L1D_TOP_IMAGE)"
