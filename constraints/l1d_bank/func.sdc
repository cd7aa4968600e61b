# l1d_bank functional mode

set bank_period 1176
source [file join [file dirname [info script]] bank_clock.sdc]

# Hold the test controls low, as the top does in functional use
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# Give the macros to the core logic, since MBIST is a mode of its own
set_case_analysis 0 [get_ports mbist_mode]

source [file join [file dirname [info script]] bank_drivers.sdc]
source [file join [file dirname [info script]] bank_ports.sdc]
