# l1d_bank MBIST at the core clock

set bank_period 1176
source [file join [file dirname [info script]] bank_clock.sdc]

# Hold the test controls low, as the top does while MBIST runs
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# Give the macros to the MBIST bus for the whole March test
set_case_analysis 1 [get_ports mbist_mode]

source [file join [file dirname [info script]] bank_drivers.sdc]
source [file join [file dirname [info script]] bank_ports.sdc]
