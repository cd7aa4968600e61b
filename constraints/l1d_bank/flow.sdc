# l1d_bank constraints for synthesis and layout

set bank_period 1176
source [file join [file dirname [info script]] bank_clock.sdc]

# Hold test_mode low but leave scan_en and mbist_mode free, so that repair sees the shift and MBIST paths too
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] bank_drivers.sdc]
source [file join [file dirname [info script]] bank_ports.sdc]
