# Top scan chains

set block [ord::get_db_block]
set db [ord::get_db]
set first_chain 32
set chain_count 4

# Collect the scan flops of one clock, ordered along columns 20 um wide that run up and down in turn
proc scan_flops {clock} {
  set found {}
  foreach cell [all_registers -rise_clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SI] ne "NULL"} {
      lassign [$inst getLocation] x y
      lappend found [list $inst $x $y]
    }
  }
  set column_width [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set ordered {}
  foreach item [lsort -integer -index 1 $found] {
    lassign $item inst x y
    set column [expr {$x / $column_width}]
    lappend ordered [list $inst $column [expr {$column % 2 ? -$y : $y}]]
  }
  return [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $ordered]] { lindex $item 0 }]
}

set core_flops [scan_flops clk]
set fabric_flops [scan_flops hclk]
set total [expr {[llength $core_flops] + [llength $fabric_flops]}]
set length [expr {($total + $chain_count - 1) / $chain_count}]
puts "scan flops: [llength $core_flops] on clk, [llength $fabric_flops] on hclk, chains of about $length"
if {[llength $fabric_flops] > $length} {
  error "more hclk scan flops than one chain holds"
}

# Split the clk flops into chains, the last one shared with the hclk flops
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count - 1} {incr chain} {
  lappend chains [lrange $core_flops $start [expr {$start + $length - 1}]]
  incr start $length
}
set shared [lrange $core_flops $start end]

# Never end a chain on the first stage of a synchronizer, whose input is another domain's signal
proc chain_end_safe {flops} {
  set last [lindex $flops end]
  if {![string match *first_stage* [$last getName]]} {
    return $flops
  }
  for {set index [expr {[llength $flops] - 2}]} {$index >= 0} {incr index -1} {
    if {![string match *first_stage* [[lindex $flops $index] getName]]} {
      set other [lindex $flops $index]
      return [lreplace [lreplace $flops $index $index $last] end end $other]
    }
  }
  return $flops
}

# Find or make the net on a port
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Find or make the net on an output pin
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Hand a scan output port over from its tie to the chain, and drop the tie when nothing else reads it
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      set readers 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} { incr readers }
      }
      if {$readers == 0} {
        foreach iterm [$old getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
}

# Stitch one chain from its scan input to its scan output
proc stitch {index flops} {
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    if {[$inst getName] in $::lockup_after} {
      set previous [lockup_latch $inst [output_net $inst QN]]
    } else {
      set previous [output_net $inst QN]
    }
  }
  drive_port "scan_out\[$index\]" $previous
  puts "chain $index: [llength $flops] flops"
}

# Put a lockup latch behind the last hclk flop, open while hclk is low, so that the first clk flop after it
# keeps its hold time whatever the skew between the two trees
proc lockup_latch {inst input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
  set latch [odb::dbInst_create $block $master "[$inst getName]_lockup"]
  lassign [$inst getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group addInst $latch
  }
  [$latch findITerm D] connect $input
  [$latch findITerm CLK] connect [[$inst findITerm CLK] getNet]
  set output [odb::dbNet_create $block "[$inst getName]_lockup_q"]
  [$latch findITerm Q] connect $output
  return $output
}

# End the hclk segment on a safe flop too, since the lockup latch reads it
set fabric_flops [chain_end_safe $fabric_flops]
set ::lockup_after {}
if {[llength $fabric_flops] && [llength $shared]} {
  set ::lockup_after [list [[lindex $fabric_flops end] getName]]
}
lappend chains [concat $fabric_flops $shared]

set index $first_chain
foreach flops $chains {
  stitch $index [chain_end_safe $flops]
  incr index
}

# Tie the lockup latch to the supplies
global_connect
