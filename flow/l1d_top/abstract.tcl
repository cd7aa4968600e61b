# l1d_top timing view of one corner

# Load this corner alone, since a session with several gives the fast view the slow delays
foreach lib $::env(L1D_TOP_LIBS) {
  read_liberty $lib
}
read_db $::env(L1D_TOP_DB)
read_spef $::env(L1D_TOP_SPEF)

# Read the constraints behind the tree, with port budgets from its mean arrival
set ::clock_tree_built 1
read_sdc $::env(L1D_TOP_ABSTRACT_SDC)
set_propagated_clock [all_clocks]

# Stop on an input driver left in the constraints, because the view would count its delay into every arc
set written [file rootname $::env(L1D_TOP_VIEW)].sdc
write_sdc $written
set file [open $written]
set constraints [read $file]
close $file
file delete $written
if {[string first set_driving_cell $constraints] >= 0} {
  error "the constraints of the view set an input driver"
}

set corner $::env(L1D_TOP_CORNER)
write_timing_model -library_name l1d_top_$corner -cell_name l1d_top $::env(L1D_TOP_VIEW)
puts "abstract: $corner view of l1d_top in $::env(L1D_TOP_VIEW)"
