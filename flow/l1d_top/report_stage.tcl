# Routed timing at one corner

source $::env(SCRIPTS_DIR)/load.tcl

# Read the one corner's views, as sign-off does, so that no view borrows another corner's figures
set corner $::env(L1D_TOP_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(L1D_TOP_STAGE).odb
set slvt_corners [list "" [expr {$corner eq "slow" ? "SS" : "FF"}]]
source flow/l1d_top/slvt_views.tcl
source $::env(LAYER_PARASITICS_FILE)

# Take the parasitics given in L1D_TOP_SPEF, else those extracted at the stage, else the global routes
set spef $::env(RESULTS_DIR)/$::env(L1D_TOP_STAGE).spef
if {[info exists ::env(L1D_TOP_SPEF)]} {
  set spef $::env(L1D_TOP_SPEF)
}
if {[file exists $spef]} {
  read_spef $spef
  set source "extracted, [file tail $spef]"
} else {
  estimate_parasitics -global_routing
  set source "global routes"
}

# Read the constraints behind the tree, with port budgets from its mean arrival
set ::clock_tree_built 1
read_sdc $::env(L1D_TOP_SDC)
set_propagated_clock [all_clocks]

# Write the summary first, then the clock figures and the worst paths
set report $::env(L1D_TOP_REPORT)
set out [open $report w]
puts $out "stage $::env(L1D_TOP_STAGE), corner $corner, $source"
puts $out [format "setup wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "setup tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out "setup failing ends [sta::endpoint_violation_count max]"
puts $out [format "hold wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $out [format "hold tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $out "hold failing ends [sta::endpoint_violation_count min]"
puts $out "instances [llength [[ord::get_db_block] getInsts]]"

# Add the spread of the top's own registers' clock arrivals, the banks' pins left out
dict for {scene pins} [::clock_arrival::sinks clk] {
  set times [dict values $pins]
  puts $out [format "clk arrival at the top's registers: %.1f to %.1f ps, mean %.1f ps, %d registers" \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
}
close $out
report_clock_skew -digits 1 >> $report
report_clock_skew -include_internal_latency -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_clock_latency -include_internal_latency -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 >> $report
report_checks -path_delay max -format end -group_path_count 200 -sort_by_slack -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -format end -group_path_count 100 -sort_by_slack -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "timing written to $report"
