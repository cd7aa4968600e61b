# l1d_bank scan shift at 100 MHz

set bank_period 10000
source [file join [file dirname [info script]] bank_clock.sdc]

# Shift the chains with every clock gate open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] bank_drivers.sdc]
source [file join [file dirname [info script]] bank_ports.sdc]
