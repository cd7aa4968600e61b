# l1d_bank placement report

define_corners slow fast
foreach lib $::env(BANK_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(BANK_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(BANK_DB)
read_sdc $::env(BANK_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Summarize setup at the slow corner and hold at both
set setup_worst [worst_slack -max -corner slow]
set setup_total [total_negative_slack -max -corner slow]
set hold_slow [worst_slack -min -corner slow]
set hold_fast [worst_slack -min -corner fast]
puts [format "place: setup WNS %.1f ps, TNS %.1f ps (slow)" $setup_worst $setup_total]
puts [format "place: hold WNS %.1f ps (slow), %.1f ps (fast)" $hold_slow $hold_fast]
puts [format "place: %d setup endpoints failing" [sta::endpoint_violation_count max]]

# Count instances by kind, and the area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set kinds [dict create taps 0 flops 0 gates 0 buffers 0 macros 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        dict incr kinds macros
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    switch -glob -- [$master getName] {
        TAPCELL* { dict incr kinds taps }
        SDF* - DFF* { dict incr kinds flops }
        ICG* { dict incr kinds gates }
        BUF* - HB* { dict incr kinds buffers }
    }
}
set instances [llength [$block getInsts]]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
puts [format "place: %d instances: %d taps and end caps, %d flops, %d clock gates, %d buffers, %d macros" \
    $instances [dict get $kinds taps] [dict get $kinds flops] [dict get $kinds gates] [dict get $kinds buffers] \
    [dict get $kinds macros]]
puts [format "place: cell area %.1f um2, macro area %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
    [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Write the worst paths inside the bank, from its inputs and to its outputs
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(clk|scan_en)$}]
report_checks -path_delay max -corner slow -from [all_registers] -to [all_registers] -group_path_count 20 \
    -endpoint_path_count 1 -fields {slew cap fanout} > $::env(BANK_REPORTS)/place_setup_internal.txt
report_checks -path_delay max -corner slow -from [get_ports $inputs] -group_path_count 10 \
    -endpoint_path_count 1 -fields {slew cap fanout} > $::env(BANK_REPORTS)/place_setup_inputs.txt
report_checks -path_delay max -corner slow -to [all_outputs] -group_path_count 10 \
    -endpoint_path_count 1 -fields {slew cap fanout} > $::env(BANK_REPORTS)/place_setup_outputs.txt
report_checks -path_delay max -corner slow -from [get_ports scan_en] > $::env(BANK_REPORTS)/place_setup_scan_en.txt
set gate_enables [get_pins -quiet */ENA]
if {[llength $gate_enables]} {
    report_checks -path_delay max -corner slow -to $gate_enables -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} > $::env(BANK_REPORTS)/place_setup_gates.txt
}
report_checks -path_delay min -corner fast -group_path_count 10 > $::env(BANK_REPORTS)/place_hold_paths.txt
report_check_types -max_slew -max_capacitance -violators > $::env(BANK_REPORTS)/place_electrical.txt

# Give the worst setup slack among some paths
proc worst_path_slack {args} {
    set path [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack {*}$args] 0]
    if {$path eq ""} {
        return "none"
    }
    format "%.1f ps at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]
}
puts "place: worst internal path [worst_path_slack -from [all_registers] -to [all_registers]]"
puts "place: worst input path [worst_path_slack -from [get_ports $inputs]]"
puts "place: worst output path [worst_path_slack -to [all_outputs]]"
puts "place: worst scan_en path [worst_path_slack -from [get_ports scan_en]]"
if {[llength $gate_enables]} {
    puts "place: worst clock-gate enable path [worst_path_slack -to $gate_enables]"
}
