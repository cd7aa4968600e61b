# Constraints of one mode for hand-off

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# Read the mode behind the tree, so that port budgets take their reference register from the routed clock
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(VIEWS_SDC)
puts "views: [file tail $::env(VIEWS_MODE_SDC)] written to $::env(VIEWS_SDC)"
