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

# Constrain the mode from the project root, as sign-off does, with the clock tree counted as built.
# Layouts without a tree (FLAT_CLOCK=ideal) keep ideal clocks, because the latency of an unbuffered clock net
# means nothing.
set propagated [expr {[info exists ::env(FLAT_CLOCK)] ? $::env(FLAT_CLOCK) ne "ideal" : 1}]
set clocking [expr {$propagated ? "propagated clocks" : "ideal clocks"}]
set ::clock_tree_built $propagated
source constraints/l1d_top/$mode.sdc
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

# Start the report with its inputs and the annotation of the nets
set report $out/${mode}_$corner.rpt
set stream [open $report w]
puts $stream "flat timing of l1d_top, mode $mode, corner $corner, $clocking"
puts $stream "top netlist $::env(FLAT_TOP_NETLIST), parasitics $::env(FLAT_TOP_SPEF)"
puts $stream "bank netlist $::env(FLAT_BANK_NETLIST), parasitics $::env(FLAT_BANK_SPEF) under [join $banks {, }]"
close $stream
report_parasitic_annotation >> $report

# Group the port paths apart from the register paths. Port delays count from the mean arrival at every register
# of the flat design, banks included, where the top's sign-off counts from its own registers alone.
group_path -name inputs -from [all_inputs -no_clocks]
group_path -name outputs -to [all_outputs]

# Judge setup at the slow corner only, and hold at every corner
set checks {min hold}
if {$corner eq "ss"} {
    set checks {max setup min hold}
}

# Write the worst paths of each check
set lines {}
foreach {side check} $checks {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set failing [sta::endpoint_violation_count $side]
    set path [lindex [find_timing_paths -path_delay $side -from [all_registers] -to [all_registers] -sort_by_slack \
        -group_path_count 1] 0]
    set registers [expr {$path eq "" ? "none" : [format "%.1f ps" [get_property $path slack]]}]
    lappend lines [format "flat: %s %s %s WNS %.1f ps TNS %.1f ps, %d failing ends, register paths WNS %s (%s)" \
        $mode $corner $check $worst $total $failing $registers $clocking]
    set stream [open $report a]
    puts $stream "\n$check: WNS [format %.1f $worst] ps, TNS [format %.1f $total] ps, $failing failing ends"
    close $stream
    report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew cap fanout} -digits 1 >> $report
}

# Add the electrical limits
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report

# Write one summary line per check
set stream [open $out/${mode}_$corner.txt w]
foreach line $lines {
    puts $line
    puts $stream $line
}
close $stream
puts "flat: paths in $report"
