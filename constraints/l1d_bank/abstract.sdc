# l1d_bank constraints for the timing views

set bank_period 1176
source [file join [file dirname [info script]] bank_clock.sdc]

# Hold test_mode low but leave scan_en and mbist_mode free, as the layout was repaired
set_case_analysis 0 [get_ports test_mode]

# Set no input drivers, because a view counts a driver's delay into every arc and the top adds its own
source [file join [file dirname [info script]] bank_ports.sdc]
