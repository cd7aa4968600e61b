# l1d_bank report of a built stage

define_corners slow fast
foreach lib $::env(BANK_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(BANK_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(BANK_DB)
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set stage $::env(BANK_STAGE)

# Take parasitics from the routed metal, else from placement with clock wires on M5
if {$::env(BANK_PARASITICS) eq "extracted"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    set spef $::env(BANK_REPORTS)/$stage.spef
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Summarize setup and hold
puts [format "$stage: setup WNS %.1f ps, TNS %.1f ps (slow); WNS %.1f ps (fast)" [worst_slack -max -corner slow] \
    [total_negative_slack -max -corner slow] [worst_slack -max -corner fast]]
puts [format "$stage: hold WNS %.1f ps, TNS %.1f ps (fast); WNS %.1f ps (slow)" [worst_slack -min -corner fast] \
    [total_negative_slack -min -corner fast] [worst_slack -min -corner slow]]
puts [format "$stage: %d setup and %d hold endpoints failing" [sta::endpoint_violation_count max] \
    [sta::endpoint_violation_count min]]

# Give the spread of register clock arrivals and the skew between registers that share a path
foreach corner {slow fast} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            lappend arrivals [expr {($early + $late) / 2}]
        }
    }
    if {[llength $arrivals]} {
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts [format "$stage: clock at %d registers (%s): insertion mean %.1f ps, from %.1f to %.1f ps" \
            [llength $arrivals] $corner $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
}
report_clock_skew -setup -corner slow > $::env(BANK_REPORTS)/${stage}_skew.txt
report_clock_skew -hold -corner fast >> $::env(BANK_REPORTS)/${stage}_skew.txt
report_clock_latency -corner slow >> $::env(BANK_REPORTS)/${stage}_skew.txt
report_clock_latency -corner fast >> $::env(BANK_REPORTS)/${stage}_skew.txt
foreach {corner side} {slow setup fast hold} {
    with_output_to_variable text { report_clock_skew -$side -corner $corner }
    if {[regexp {([-0-9.]+)\s+(setup|hold) skew} $text -> skew]} {
        puts [format "$stage: clock skew %s ps (%s, %s)" $skew $side $corner]
    }
}

# Count instances, area and wire
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set kinds [dict create fill 0 taps 0 flops 0 buffers 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    switch -glob -- [$master getName] {
        FILL* - DECAP* { dict incr kinds fill; continue }
        TAPCELL* { dict incr kinds taps }
        SDF* - DFF* { dict incr kinds flops }
        BUF* - HB* { dict incr kinds buffers }
    }
    set cell_area [expr {$cell_area + $area}]
}
set instances [expr {[llength [$block getInsts]] - [dict get $kinds fill]}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
puts [format "$stage: %d instances without fill (%d fill): %d taps, %d flops, %d buffers" $instances \
    [dict get $kinds fill] [dict get $kinds taps] [dict get $kinds flops] [dict get $kinds buffers]]
puts [format "$stage: cell area %.1f um2, macro area %.1f um2, utilization %.1f%%" $cell_area $macro_area \
    [expr {100 * ($cell_area + $macro_area) / $core_area}]]
if {$::env(BANK_PARASITICS) eq "extracted"} {
    report_wire_length -summary -detailed_route
}

# Write the worst paths
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
    > $::env(BANK_REPORTS)/${stage}_setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
    > $::env(BANK_REPORTS)/${stage}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(BANK_REPORTS)/${stage}_electrical.txt
