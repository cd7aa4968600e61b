# l1d_bank scan flops and clock-gate test enables

set block [ord::get_db_block]
set db [ord::get_db]

source [file join [file dirname [info script]] scan_procs.tcl]

set scan_enable [port_net $block scan_en]
set excluded [expr {[info exists ::env(BANK_SCAN_EXCLUDE)] ? $::env(BANK_SCAN_EXCLUDE) : {}}]

# Swap every flip-flop for its scan twin and give it the scan enable
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master]} continue
    set name [$inst getName]
    if {[matches_any $excluded $name]} {
        lappend kept $name
        continue
    }
    if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master -> edge drive suffix]} {
        error "flip-flop $name is a $master, which has no scan twin"
    }
    set twin [$db findMaster SDF${edge}x${drive}_$suffix]
    if {$twin eq "NULL"} {
        error "no scan twin of $master"
    }

    # Rebuild the flop on the twin under its own name, since the two masters differ in pins
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flip-flops swapped for scan flops, [llength $kept] left plain"
foreach name $kept {
    puts "scan: left plain $name"
}

# Tie every clock gate's test enable to scan_en, so that shift reaches the gated registers
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} {
        incr gates
        continue
    }
    set tie ""
    if {$net ne "NULL"} {
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                set tie [$driver getInst]
            }
        }
        if {$tie eq "" || ![string match TIELO* [[$tie getMaster] getName]]} {
            error "clock gate [$inst getName] has its test enable on [$net getName], neither scan_en nor a tie"
        }
        $test_enable disconnect
    }
    $test_enable connect $scan_enable
    if {$tie ne ""} {
        drop_unread $tie
    }
    incr gates
}
puts "scan: $gates clock gates enabled by scan_en"
