# l1d_bank timing view of one corner

# Load this corner alone, since a session with several gives the fast view the slow delays
foreach lib $::env(BANK_LIBS) {
    read_liberty $lib
}
read_db $::env(BANK_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Time the routed bank on its tree and extracted wires, the placed one on an ideal clock and estimates
if {$::env(BANK_STAGE) eq "place"} {
    read_sdc $::env(BANK_SDC)
    estimate_parasitics -placement
} else {
    set ::clock_tree_built 1
    read_sdc $::env(BANK_SDC)
    set_propagated_clock [all_clocks]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    set spef [file rootname $::env(BANK_VIEW)].spef
    write_spef $spef
    read_spef $spef
    file delete $spef
}

# Write the view without the clock's source latency
set_clock_latency -source 0 [all_clocks]
set corner $::env(BANK_CORNER)
write_timing_model -library_name l1d_bank_$corner -cell_name l1d_bank $::env(BANK_VIEW)
puts "abstract: $corner view from the $::env(BANK_STAGE) stage in $::env(BANK_VIEW)"
