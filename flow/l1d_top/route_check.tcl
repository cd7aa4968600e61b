# Global route check

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
read_sdc $::env(L1D_TOP_FLOW_SDC)

# Route on the layers and adjustments of the later flow
source $::env(PLATFORM_DIR)/fastroute.tcl
pin_access
global_route -allow_congestion -verbose -congestion_report_file $::env(L1D_TOP_CONGESTION)

# Time on the routes, with each layer's own resistance and capacitance
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
set report $::env(L1D_TOP_REPORT)
set out [open $report w]
puts $out [format "wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out "failing ends [sta::endpoint_violation_count max]"
close $out
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 >> $report
report_checks -path_delay max -format end -group_path_count 200 -sort_by_slack -digits 1 >> $report
puts "route check written to $report"
