# Clock insertion and skew of l1d_bank, l1d_top and both flat

set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set out $::env(CLOCK_OUT)
file mkdir $out

# Check the inputs of the level first
set inputs(bank) {CLOCK_BANK_NETLIST CLOCK_BANK_SPEF}
set inputs(top) {CLOCK_TOP_NETLIST CLOCK_TOP_SPEF CLOCK_BANK_ABSTRACT}
set inputs(flat) {CLOCK_BANK_NETLIST CLOCK_BANK_SPEF CLOCK_TOP_NETLIST CLOCK_TOP_SPEF}
if {![info exists inputs($level)]} {
    error "clock: unknown level $level, not bank, top or flat"
}
foreach name $inputs($level) {
    set path [expr {[info exists ::env($name)] ? $::env($name) : ""}]
    if {![file isfile $path]} {
        error "clock: $level at $corner has no file for $name ($path)"
    }
}

# Read the libraries of the corner
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}

# Link the level and read its parasitics, each bank's under its instance
set banks {}
switch $level {
    bank {
        read_verilog $::env(CLOCK_BANK_NETLIST)
        link_design l1d_bank
        read_spef $::env(CLOCK_BANK_SPEF)
        set sdc constraints/l1d_bank/func.sdc
    }
    top {
        read_liberty $::env(CLOCK_BANK_ABSTRACT)
        read_verilog $::env(CLOCK_TOP_NETLIST)
        link_design l1d_top
        read_spef $::env(CLOCK_TOP_SPEF)
        set sdc constraints/l1d_top/func.sdc
    }
    flat {
        read_verilog $::env(CLOCK_BANK_NETLIST)
        read_verilog $::env(CLOCK_TOP_NETLIST)
        link_design l1d_top
        read_spef $::env(CLOCK_TOP_SPEF)
        set sdc constraints/l1d_top/func.sdc
    }
}
if {$level ne "bank"} {
    set banks [lsort [lmap cell [get_cells -filter "ref_name == l1d_bank" *] {get_full_name $cell}]]
    if {[llength $banks] != 8} {
        error "clock: found [llength $banks] instances of l1d_bank in the $level level, not 8"
    }
}
if {$level eq "flat"} {
    foreach bank $banks {
        read_spef -path $bank $::env(CLOCK_BANK_SPEF)
    }
}

# Propagate the clocks of the functional mode
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
puts "clock: $level at $corner, [llength [get_cells -hierarchical *]] instances, constraints $sdc"

# Give the arrival of a clock edge at a pin, midway between early and late, less the time of the edge. Where
# the tree inverts the clock, the pin sees the edge as a fall. Falling edges count from half the period, because
# every clock of both levels has the default waveform.
proc pin_arrival {pin clock mark} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set head "($clock $mark) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] {%[^:]:%s f %[^:]:%s} \
            rise_early rise_late fall_early fall_late] != 4} {
        return ""
    }
    set edge [expr {$mark eq "^" ? 0.0 : [get_property [lindex [get_clocks $clock] 0] period] / 2}]
    foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
        if {[string is double -strict $early] && [string is double -strict $late]} {
            return [expr {($early + $late) / 2 - $edge}]
        }
    }
    return ""
}

# Collect the clock pins of a clock's edge-triggered registers. SRAMs, macros and clock gates are no registers
# here.
proc is_register {cell} {
    set name [get_property $cell ref_name]
    if {![info exists ::registers($name)]} {
        set library_cell [get_lib_cells -of_objects $cell]
        set ::registers($name) [expr {[get_property $library_cell is_sequential]
            && ![get_property $library_cell is_memory] && ![get_property $library_cell is_macro]
            && ![get_property $library_cell is_clock_gate]}]
    }
    return $::registers($name)
}

proc register_arrivals {clock} {
    set found {}
    foreach {edge mark} {rise ^ fall v} {
        foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
            if {![is_register [get_cells -of_objects $pin]]} continue
            set time [pin_arrival $pin $clock $mark]
            if {$time eq ""} {
                error "clock: $clock has no arrival at [get_full_name $pin]"
            }
            dict set found [get_full_name $pin] $time
        }
    }
    return $found
}

proc in_bank {name} {
    expr {[lindex [split $name /] 0] in $::banks}
}

# Write one line for each group of sinks, failing on a group that is empty
set rows {}
proc measure {clock sinks arrivals} {
    global level corner rows
    if {![dict size $arrivals]} {
        error "clock: $level at $corner has no $sinks for $clock"
    }
    set times [dict values $arrivals]
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend rows [list $level $corner $clock $sinks [llength $times] \
        [format %.1f $least] [format %.1f $most] [format %.1f $mean] [format %.1f [expr {$most - $least}]]]
}

# Split the registers of each clock by level
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set arrivals [register_arrivals $clock]
    if {$level eq "bank"} {
        measure $clock registers $arrivals
        continue
    }
    measure $clock "top registers" [dict filter $arrivals script {pin time} {expr {![in_bank $pin]}}]
    if {$clock ne "clk"} continue
    if {$level eq "flat"} {
        measure $clock "bank registers" [dict filter $arrivals script {pin time} {in_bank $pin}]
        measure $clock "all registers" $arrivals
    }

    # Add the arrival at each bank's clock pin, the macro's at the top and the hierarchical pin's when flat
    set pins {}
    foreach bank $banks {
        set time [pin_arrival [get_pins $bank/clk] $clock ^]
        if {$time eq ""} {
            error "clock: $clock has no arrival at $bank/clk"
        }
        dict set pins $bank/clk $time
    }
    measure $clock "bank clock pins" $pins
    foreach {name time} $pins {
        puts [format "clock: %s at %s, %s %.1f ps" $level $corner $name $time]
    }
}

# Write the rows as CSV and as text
set csv [open $out/${level}_$corner.csv w]
set text [open $out/${level}_$corner.txt w]
foreach row $rows {
    puts $csv [join $row ,]
    set line [format "%-4s %-2s %-4s %-15s %6d  min %6.1f  max %6.1f  mean %6.1f  skew %6.1f ps" {*}$row]
    puts $text $line
    puts "clock: $line"
}
close $csv
close $text
