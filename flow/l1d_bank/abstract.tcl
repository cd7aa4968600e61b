# l1d_bank timing view of one corner

# Load this corner alone, since a session with several gives the fast view the slow delays
foreach lib $::env(BANK_LIBS) {
    read_liberty $lib
}
read_db $::env(BANK_DB)

# Leave the input driver out, since the view would count its delay into every arc
set ::bank_abstract 1
read_sdc $::env(BANK_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Write the view without the clock's source latency
set_clock_latency -source 0 [all_clocks]
set corner $::env(BANK_CORNER)
write_timing_model -library_name l1d_bank_$corner -cell_name l1d_bank $::env(BANK_VIEW)
puts "abstract: $corner view in $::env(BANK_VIEW)"
