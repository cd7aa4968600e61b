# l1d_bank scan chain and scan enable check

read_db $::env(BANK_DB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] scan_procs.tcl]
set chain_count $::env(BANK_SCAN_CHAINS)
set first_stages $::env(BANK_SYNC_FIRST)
set failures 0

proc fail {message} {
    global failures
    puts "scan check: FAIL $message"
    incr failures
}

# Follow a chain net through buffers and inverters to the next scan input or to a scan output
proc next_stop {net} {
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return [list flop $inst]
            }
            if {[regexp {^(BUF|HB|INV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return {}
}

# Trace each chain from scan_in to scan_out
set lengths {}
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while 1 {
        set stop [next_stop $net]
        if {![llength $stop]} {
            fail "chain $chain breaks after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
            break
        }
        lassign $stop kind what
        if {$kind eq "port"} {
            if {$what ne "scan_out\[$chain\]"} {
                fail "chain $chain ends at $what"
            }
            break
        }
        incr length
        set last $what
        set net [[$what findITerm QN] getNet]
        if {$length > 100000} {
            fail "chain $chain loops"
            break
        }
    }
    lappend lengths $length
    incr chained $length
    set end [expr {$last eq "" ? "none" : [$last getName]}]
    puts "scan check: chain $chain has $length flops, last $end"
    if {$last ne "" && [matches_any $first_stages $end]} {
        fail "chain $chain ends on the synchronizer stage $end"
    }
}

# Hold the chains within 10% of each other, and every scan flop on one of them
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
puts [format "scan check: lengths from %d to %d, %.2f%% apart" $shortest $longest $spread]
if {$spread > 10.0} {
    fail "chain lengths are more than 10% apart"
}
set flops 0
set synchronizers 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr flops
    }
    if {[matches_any $first_stages [$inst getName]]} {
        incr synchronizers
    }
}
puts "scan check: $chained of $flops scan flops on the chains, $synchronizers synchronizer first stages in the bank"
if {$chained != $flops} {
    fail "[expr {$flops - $chained}] scan flops are on no chain"
}

# Check that scan_en reaches its sinks through a buffer tree, with no net of high fanout
set enable [[$block findBTerm scan_en] getNet]
set queue [list [list $enable 0]]
set sinks 0
set widest 0
set depth 0
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net level
    set depth [expr {max($depth, $level)}]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$level + 1}]]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "SE"} {
            incr sinks
        }
    }
    set widest [expr {max($widest, $loads)}]
}
set port_loads [llength [$enable getITerms]]
puts "scan check: scan_en reaches $sinks SE pins over $depth buffer levels, port net fanout $port_loads, widest net $widest"
if {$port_loads > 4 || $widest > 64} {
    fail "scan_en is not buffered as a tree"
}

if {$failures} {
    error "scan check: $failures failures"
}
puts "scan check: passed"
