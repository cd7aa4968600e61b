# Flat timing of l1d_top

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out

# Read the libraries of the corner
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# Link the top with the bank's netlist
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design l1d_top

# Read the top's parasitics, then each bank's under its instance
read_spef $::env(FLAT_TOP_SPEF)
set banks [lsort [lmap cell [get_cells -filter "ref_name == l1d_bank" *] {get_full_name $cell}]]
if {[llength $banks] != 8} {
    error "flat: found [llength $banks] instances of l1d_bank, not 8"
}
foreach bank $banks {
    read_spef -path $bank $::env(FLAT_BANK_SPEF)
}
puts "flat: $mode at $corner, [llength [get_cells -hierarchical *]] instances, banks [join $banks {, }]"

# Narrow the SDC helper's register search to the top's own registers, so that port delays count from the mean
# arrival at those, as in the top's sign-off, where each bank is a macro. The helper defines its procs again each
# time an SDC sources it, so the search is wrapped after every such read, and the reference pin that
# at_mean_arrival returns is kept for the report.
proc in_bank {pin} {
    expr {[lindex [split [get_full_name $pin] /] 0] in $::banks}
}

proc outside_banks {found} {
    set kept {}
    dict for {key pins} $found {
        dict for {pin value} $pins {
            if {![in_bank $pin]} {
                dict set kept $key $pin $value
            }
        }
    }
    return $kept
}

proc narrow_helper {command code result operation} {
    if {$code != 0 || [file tail [lindex $command end]] ne "sdc.tcl"} return
    set search [lindex [concat [info commands ::clock_arrival::sinks] [info commands ::clock_arrival::latencies]] 0]
    if {$search eq "" || [info commands ::at_mean_arrival] eq ""} {
        error "flat: [lindex $command end] defines no register search to narrow"
    }
    catch {rename ${search}_everywhere {}}
    rename $search ${search}_everywhere
    proc $search {args} "outside_banks \[${search}_everywhere {*}\$args\]"
    trace add execution ::at_mean_arrival leave keep_reference
}

proc keep_reference {command code result operation} {
    if {$code == 0 && [dict exists $result -reference_pin]} {
        set ::reference([dict get $result -clock]) [dict get $result -reference_pin]
    }
}

# Constrain the mode from the project root, as sign-off does, with the clock tree counted as built.
# Layouts without a tree (FLAT_CLOCK=ideal) keep ideal clocks, because the latency of an unbuffered clock net
# means nothing.
set propagated [expr {[info exists ::env(FLAT_CLOCK)] ? $::env(FLAT_CLOCK) ne "ideal" : 1}]
set clocking [expr {$propagated ? "propagated clocks" : "ideal clocks"}]
set ::clock_tree_built $propagated
trace add execution source leave narrow_helper
source constraints/l1d_top/$mode.sdc
trace remove execution source leave narrow_helper
if {$propagated} {
    set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_gated_clock_checks_enabled 1

# Double the derate on the SRAMs inside the banks. The top's SDC knows no SRAM, and their Liberty is a typical
# view only, as in the bank's own constraints.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_32x46 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Read an extra SDC for what-if runs and the bad case
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
    puts "flat: extra constraints $::env(FLAT_EXTRA_SDC)"
    source $::env(FLAT_EXTRA_SDC)
}

# Start the report with its inputs and the annotation of the nets
set report $out/${mode}_$corner.rpt
set stream [open $report w]
puts $stream "flat timing of l1d_top, mode $mode, corner $corner, $clocking"
puts $stream "top netlist $::env(FLAT_TOP_NETLIST), parasitics $::env(FLAT_TOP_SPEF)"
puts $stream "bank netlist $::env(FLAT_BANK_NETLIST), parasitics $::env(FLAT_BANK_SPEF) under [join $banks {, }]"
close $stream
report_parasitic_annotation >> $report

# State the reference of each clock's port delays. Its pin must lie outside the banks, and the mean is the
# helper's own over the top's rising-edge registers.
set lines {}
set stream [open $report a]
puts $stream "\nport delay reference, arrival midway between early and late (ps)"
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    if {!$propagated} {
        lappend lines "$mode $corner reference $clock ideal"
        continue
    }
    if {![info exists ::reference($clock)]} {
        error "flat: the constraints gave $clock no reference pin"
    }
    set pin $::reference($clock)
    if {[in_bank $pin]} {
        error "flat: the reference pin of $clock, [get_full_name $pin], lies inside a bank"
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set mean [mean_clock_arrival $clock]
    set top 0
    set inside 0
    foreach register [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[in_bank $register]} {
            incr inside
        } else {
            incr top
        }
    }
    set template "%s %s reference %s %.1f ps at %s, mean %.1f ps of %d top register pins, %d bank pins left out"
    lappend lines [format $template $mode $corner $clock [expr {($early + $late) / 2}] [get_full_name $pin] $mean \
        $top $inside]
    puts $stream [format "%-5s %-60s early %7.1f  late %7.1f  top register mean %7.1f" \
        $clock [get_full_name $pin] $early $late $mean]
}
close $stream

# Group the port paths apart from the register paths
group_path -name inputs -from [all_inputs -no_clocks]
group_path -name outputs -to [all_outputs]

# Judge setup at the slow corner only, and hold at every corner
set checks {min hold}
if {$corner eq "ss"} {
    set checks {max setup min hold}
}

# Write the worst paths of each check
foreach {side check} $checks {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set failing [sta::endpoint_violation_count $side]
    lappend lines [format "%s %s %s WNS %.1f ps, TNS %.1f ps, %d ends, %d failing" \
        $mode $corner $check $worst $total [sta::endpoint_count] $failing]
    set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
    if {$path ne ""} {
        lappend lines [format "%s %s %s path %.1f ps from %s to %s" $mode $corner $check [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    set stream [open $report a]
    puts $stream "\n$check: WNS [format %.1f $worst] ps, TNS [format %.1f $total] ps, $failing failing ends"
    close $stream
    report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew cap fanout} -digits 1 >> $report
}

# Add the worst register paths between the levels, each way
set bank_pins [get_pins -of_objects [get_cells $banks]]
set stream [open $report a]
puts $stream "\nregister paths between the levels (ps)"
foreach {direction through} [list "top to bank" [get_pins $bank_pins -filter "direction == input"] \
        "bank to top" [get_pins $bank_pins -filter "direction == output"]] {
    foreach {side check} $checks {
        set path [lindex [find_timing_paths -path_delay $side -from [all_registers] -to [all_registers] \
            -through $through -sort_by_slack -group_path_count 1] 0]
        if {$path eq ""} {
            puts $stream [format "%-11s %-5s   none" $direction $check]
            continue
        }
        puts $stream [format "%-11s %-5s %7.1f  %s -> %s" $direction $check [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $stream

# Count the electrical violations. A fanout slack of 1e30 means that no pin has a fanout limit.
foreach {check unit} {max_slew " ps" max_capacitance " fF" max_fanout ""} {
    set failing [sta::${check}_violation_count]
    set slack [sta::${check}_check_slack]
    if {$slack > 1e29} {
        lappend lines "$mode $corner $check no limit, $failing failing"
    } else {
        lappend lines [format "%s %s %s worst slack %.1f%s, %d failing" $mode $corner $check $slack $unit $failing]
    }
}
set stream [open $report a]
puts $stream "\nelectrical limits, the worst pin of each"
close $stream
report_check_types -max_slew -max_capacitance -max_fanout -digits 1 >> $report
set stream [open $report a]
puts $stream "\nelectrical violations"
close $stream
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report

# Write the summary, closed by a line that shows the session finished
lappend lines "$mode $corner end"
set stream [open $out/${mode}_$corner.txt w]
foreach line $lines {
    puts "flat: $line"
    puts $stream $line
}
close $stream
puts "flat: paths in $report"
