# l1d_bank scan chains

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] scan_procs.tcl]

# Place a new buffer at the centre of its loads and hang them on its output
proc add_buffer {block master name input loads} {
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    set x 0
    set y 0
    foreach load $loads {
        set box [[$load getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        $load disconnect
        $load connect $net
    }
    $inst setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    return [$inst findITerm A]
}

# Put a buffer between a scan port and its chain, beside the port, because every port that switches needs one
proc add_port_buffer {block master name port} {
    set core [$block getCoreArea]
    set pin [$port getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set outer [$port getNet]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    if {[$port getIoType] eq "INPUT"} {
        foreach iterm [$outer getITerms] {
            $iterm disconnect
            $iterm connect $net
        }
        [$inst findITerm A] connect $outer
        [$inst findITerm Y] connect $net
    } else {
        $port disconnect
        $port connect $net
        [$inst findITerm A] connect $outer
        [$inst findITerm Y] connect $net
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set chain_count $::env(BANK_SCAN_CHAINS)
set first_stages [expr {[info exists ::env(BANK_SYNC_FIRST)] ? $::env(BANK_SYNC_FIRST) : {}}]
set core [$block getCoreArea]

# Collect the scan flops at their placed centres
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    error "only $flop_count scan flops for $chain_count chains"
}

# Order them in a serpentine over columns about 5 um wide, starting at the L2 edge where the scan ports are
set columns [expr {max(1, int([$core dx] / (5.0 * $dbu)))}]
set keyed {}
foreach flop $flops {
    lassign $flop inst x y
    set column [expr {min($columns - 1, int(($x - [$core xMin]) * $columns / double([$core dx])))}]
    set height [expr {$column % 2 ? $y : [$core yMax] - $y}]
    lappend keyed [list $column $height [$inst getName] $inst]
}
set ordered [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]]

# Cut the order into chains whose lengths differ by one flop at most
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set members [lmap entry [lrange $ordered $first $last] { lindex $entry 3 }]

    # End no chain on a synchronizer's first stage, which would take a foreign signal into the shift path
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && [matches_any $first_stages [[lindex $members $end] getName]]} {
        incr end -1
    }
    if {$end < [llength $members] - 1} {
        set tail [lindex $members end]
        set members [lreplace $members end end [lindex $members $end]]
        set members [lreplace $members $end $end $tail]
    }
    lappend chains $members
}

# Stitch each chain from scan_in to scan_out, QN into the next SI, so that every chain inverts at each stage
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [port_net $block "scan_in\[$chain\]"]
    set members [lindex $chains $chain]
    foreach inst $members {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_[$inst getName]"]
            $output connect $net
        }
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect

        # Rename the tie net that synthesis named after the port and shares with other constant loads, so that
        # the netlist does not read it as the port's own net
        if {[$old getName] eq [$port getName]} {
            $old rename "scan_out_tie_$chain"
        }
        set driver [net_driver $old]
        if {$driver ne ""} {
            drop_unread $driver
        }
    }
    $port connect $net
    add_port_buffer $block $port_master "scan_in_buffer_$chain" [$block findBTerm "scan_in\[$chain\]"]
    add_port_buffer $block $port_master "scan_out_buffer_$chain" $port
    puts "scan: chain $chain has [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
    puts $report "chain $chain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
}
close $report

# Buffer scan_en as a tree from the port: a root, a buffer for each band of tiles and one for each tile of sinks.
# Take every test enable off the buffers that placement may have put in, and drop those buffers afterwards.
set enable [port_net $block scan_en]
set tiles_x 8
set tiles_y 8
array unset tile_sinks
set old_drivers {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm SE]
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne $enable} {
        set driver [net_driver $net]
        if {$driver ne ""} {
            dict set old_drivers [$driver getName] 1
        }
    }
    $iterm disconnect
    set box [$inst getBBox]
    set column [expr {min($tiles_x - 1, int(([$box xMin] - [$core xMin]) * $tiles_x / double([$core dx])))}]
    set row [expr {min($tiles_y - 1, int(([$box yMin] - [$core yMin]) * $tiles_y / double([$core dy])))}]
    lappend tile_sinks($row,$column) [list [$box xMin] $iterm]
}
foreach tile [array names tile_sinks] {
    set tile_sinks($tile) [lmap entry [lsort -integer -index 0 $tile_sinks($tile)] { lindex $entry 1 }]
}
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set leaf_fanout 24

set band_inputs {}
set leaf_count 0
for {set row 0} {$row < $tiles_y} {incr row} {
    set leaf_inputs {}
    for {set column 0} {$column < $tiles_x} {incr column} {
        if {![info exists tile_sinks($row,$column)]} continue
        set sinks $tile_sinks($row,$column)
        for {set part 0} {$part * $leaf_fanout < [llength $sinks]} {incr part} {
            set loads [lrange $sinks [expr {$part * $leaf_fanout}] [expr {($part + 1) * $leaf_fanout - 1}]]
            lappend leaf_inputs [add_buffer $block $buffer_master "scan_en_tile_${row}_${column}_$part" $enable $loads]
        }
    }
    if {[llength $leaf_inputs]} {
        lappend band_inputs [add_buffer $block $buffer_master "scan_en_band_$row" $enable $leaf_inputs]
        incr leaf_count [llength $leaf_inputs]
    }
}
add_buffer $block $buffer_master scan_en_root $enable $band_inputs
foreach name [dict keys $old_drivers] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        drop_unread $inst
    }
}
puts "scan: scan_en drives $leaf_count tile buffers through [llength $band_inputs] band buffers and a root"

# Tie the new buffers to the supplies
global_connect
