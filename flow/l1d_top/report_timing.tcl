# Placed timing at SS

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
read_sdc $::env(L1D_TOP_FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Write the summary first, then the worst paths of each group
set report $::env(L1D_TOP_REPORT)
set out [open $report w]
puts $out [format "wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out "failing ends [sta::endpoint_violation_count max]"
puts $out [format "hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $out
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 >> $report
report_checks -path_delay max -format end -group_path_count 200 -sort_by_slack -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "timing written to $report"

# Add the slack under the platform's own wire figures, for comparison
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set out [open $report a]
puts $out [format "\nunder the platform's wire figures: wns %.1f ps, tns %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $out
