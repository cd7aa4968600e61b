# l1d_bank timing after the clock tree

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Find the leaf nets of the ungated tree: reached from clk through buffers and an even count of inverters,
# and clocking registers
set leaves {}
set queue [list [list $clock_net 0]]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$inverted ^ [string match INV* $master]}]]
                }
            }
        } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr registers
        }
    }
    if {$registers && !$inverted} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set box [[$iterm getInst] getBBox]
                lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
}
if {![llength $leaves]} {
    error "no leaf of the clock tree clocks registers"
}

# Clock each SRAM from a buffer of its own beside its clock pin, a copy of the nearest leaf buffer on that
# buffer's input, so that the SRAM is clocked with the registers around it. A leaf net itself would take
# the SRAM pin's 25 fF load and make every register on it late.
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne "NULL"} continue
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    set input_net [[$leaf_buffer findITerm A] getNet]
    set name "clkbuf_sram_$count"
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    set net [odb::dbNet_create $block "clknet_sram_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $net
    $pin connect $net

    # Put the buffer just outside the SRAM, level with its pin, on the side the pin faces
    set macro [$inst getBBox]
    set width [[$leaf_buffer getMaster] getWidth]
    if {$x - [$macro xMin] < [$macro xMax] - $x} {
        set buffer_x [expr {[$macro xMin] - $width - 2 * $dbu}]
    } else {
        set buffer_x [expr {[$macro xMax] + 2 * $dbu}]
    }
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clocked by %s, a %s on the input of %s (%.1f um away)" [$inst getName] $name \
        [[$leaf_buffer getMaster] getName] [$leaf_buffer getName] [expr {$best_distance / double($dbu)}]]
    incr count
}
global_connect
detailed_placement

# Read the constraints again, so that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
estimate_parasitics -placement
puts [format "cts: before repair, setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

repair_timing_helper
detailed_placement
estimate_parasitics -placement
puts [format "cts: after repair, setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
