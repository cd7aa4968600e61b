# l1d_top revision 2 ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(L1D_REV2_START).odb $::env(L1D_REV2_START).sdc
set slvt_corners {slow SS fast FF}
source flow/l1d_top/slvt_views.tcl
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(L1D_TOP_FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(L1D_REV2_PATCH_TCL)

# Record every cell of the released layout and its placement status
set start_insts {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [$inst getPlacementStatus]
}
puts "released layout: [dict size $start_insts] instances, [llength [$block getNets]] nets"

# Take the filler out, and let the global router follow every change from here on
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -start_incremental

# Index the registers by their names without the synthesis suffix
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set dollar [string first "\$" $name]
  if {$dollar > 0 && [[$inst getMaster] isSequential]} {
    dict set registers [string map {\\ {}} [string range $name 0 [expr {$dollar - 1}]]] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name in the released layout"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Collect a net and its copies behind buffers and inverter pairs, which carry the same signal. Resets and
# ports reach their loads through trees of inverters, so the copies of the same polarity are those that
# pass an even number of them.
proc buffer_tree {root} {
  set nets [list [list $root 0]]
  set seen [dict create $root 1]
  set index 0
  while {$index < [llength $nets]} {
    lassign [lindex $nets $index] net inverted
    incr index
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match {BUFx*} $master_name] || [string match {HB*} $master_name]} {
        set flip 0
      } elseif {[string match {INVx*} $master_name]} {
        set flip 1
      } else {
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {[$other isOutputSignal] && $next ne "NULL" && ![dict exists $seen $next]} {
          dict set seen $next 1
          lappend nets [list $next [expr {$inverted ^ $flip}]]
        }
      }
    }
  }
  set same {}
  foreach item $nets {
    lassign $item net inverted
    if {!$inverted} {
      lappend same $net
    }
  }
  return $same
}

# The synchronized core reset leaves its synchronizer through the test-mode gate
proc core_reset_net {} {
  foreach inst [$::block getInsts] {
    if {![string match {u_core_reset_sync.*} [$inst getName]]} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match {u_core_reset_sync.*} [$net getName]]} {
        return $net
      }
    }
  }
  error "no core reset net found"
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on port $name"
  }
  return [$bterm getNet]
}

# Patch ports and what each takes in the released layout:
#   clock NAME       the leaf clock net nearest to the cell
#   tree NET         the net or one of its buffered copies, whichever is driven nearest to the cell
#   qn REGISTER      the register's output (the kit's flops drive QN only, so the patch reads the inverse)
#   old REGISTER     the net that drove the register's D pin
#   new REGISTER     drives the register's D pin instead
set port_map [dict create \
  clk {clock clk} hclk {clock hclk} tck {clock tck} \
  core_rst_n [list tree [core_reset_net]] \
  hresetn [list tree [port_net hresetn]] \
  core_st_valid [list tree [port_net core_st_valid]] \
  store_ready_n {qn u_west_hub.u_store_queue.ready_q} \
  sweeping_n {qn u_west_hub.sweeping_q} \
  mbist_n {qn u_west_hub.mbist_q} \
  access_request_sync_n {qn u_south.u_regs.u_access_receive.u_request_sync.second_stage} \
  ahb_hsel [list tree [port_net ahb_hsel]] \
  ahb_hready [list tree [port_net ahb_hready]] \
  old_ahb_state_1 {old u_south.u_ahb.state[1]} \
  new_ahb_state_1 {new u_south.u_ahb.state[1]} \
  old_ahb_hresp {old u_south.u_ahb.hresp_q} \
  new_ahb_hresp {new u_south.u_ahb.hresp_q}]
for {set bit 0} {$bit < 32} {incr bit} {
  dict set port_map "old_access_response\[$bit\]" [list old "u_south.u_regs.access_response\[$bit\]"]
  dict set port_map "new_access_response\[$bit\]" [list new "u_south.u_regs.access_response\[$bit\]"]
}
for {set bit 0} {$bit < 2} {incr bit} {
  dict set port_map "access_state_n\[$bit\]" [list qn "u_south.u_regs.u_access_receive.state\[$bit\]"]
  dict set port_map "access_check_count_n\[$bit\]" [list qn "u_south.u_regs.u_access_receive.check_count\[$bit\]"]
  dict set port_map "ahb_htrans\[$bit\]" [list tree [port_net "ahb_htrans\[$bit\]"]]
  dict set port_map "ahb_status_sync_n\[$bit\]" [list qn "u_south.u_ahb.u_status_sync.second_stage\[$bit\]"]
  dict set port_map "old_ahb_hrdata\[$bit\]" [list old "u_south.u_ahb.ahb_hrdata\[$bit\]"]
  dict set port_map "new_ahb_hrdata\[$bit\]" [list new "u_south.u_ahb.ahb_hrdata\[$bit\]"]
  dict set port_map "old_tap_data_shift\[$bit\]" [list old "u_south.u_tap.data_shift\[[expr {28 + $bit}]\]"]
  dict set port_map "new_tap_data_shift\[$bit\]" [list new "u_south.u_tap.data_shift\[[expr {28 + $bit}]\]"]
}
for {set bit 0} {$bit < 3} {incr bit} {
  dict set port_map "ahb_hsize\[$bit\]" [list tree [port_net "ahb_hsize\[$bit\]"]]
  dict set port_map "ahb_state_n\[$bit\]" [list qn "u_south.u_ahb.state\[$bit\]"]
}
for {set bit 0} {$bit < 4} {incr bit} {
  dict set port_map "tap_state_n\[$bit\]" [list qn "u_south.u_tap.state\[$bit\]"]
  dict set port_map "tap_instruction_n\[$bit\]" [list qn "u_south.u_tap.instruction\[$bit\]"]
}
for {set bit 0} {$bit < 6} {incr bit} {
  dict set port_map "access_data_n\[$bit\]" [list qn "u_south.u_regs.u_access_receive.data_out\[$bit\]"]
}
for {set bit 0} {$bit < 12} {incr bit} {
  dict set port_map "ahb_haddr\[$bit\]" [list tree [port_net "ahb_haddr\[$bit\]"]]
}
foreach {port direction} $patch_ports {
  if {![dict exists $port_map $port]} {
    error "patch port $port has no place in the released layout"
  }
}

# Name the patch's own cells and nets under their unit, marked as revision 2
# Brackets in a name are escaped in the database, as in the released layout's names.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc patch_name {name} {
  if {[regexp {^(.*\.)?_(\d+)_$} $name -> path number]} {
    if {$path eq ""} {
      return "rev2_patch_$number"
    }
    return "${path}rev2_$number"
  }
  return [db_name $name]
}

# Make the patch's cells. Its flops become scan flops, as every register of the top is.
set scan_master [$db findMaster SDFHx1_ASAP7_75t_R]
set new_insts {}
set new_flops {}
foreach cell $patch_cells {
  lassign $cell name master_name pins
  set name [patch_name $name]
  if {[$block findInst $name] ne "NULL"} {
    error "cell $name exists already"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  if {[$master isSequential]} {
    if {![string match {DFFHQNx*} $master_name]} {
      error "patch flop $name is a $master_name, which has no scan twin here"
    }
    set master $scan_master
  }
  set inst [odb::dbInst_create $block $master $name]
  dict set new_insts $name [list $inst $pins]
  if {[$master isSequential]} {
    lappend new_flops $inst
  }
}
puts "patch: [dict size $new_insts] cells, [llength $new_flops] of them flops"

# Connect the pins on the patch's own nets and on the registers of the released layout. Ports
# that take the nearest copy of a net are connected once the cells have places.
set changed_nets {}
set deferred {}
set new_nets {}
proc patch_net {name} {
  set name [patch_name $name]
  if {![dict exists $::new_nets $name]} {
    if {[$::block findNet $name] ne "NULL"} {
      error "net $name exists already"
    }
    dict set ::new_nets $name [odb::dbNet_create $::block $name]
  }
  return [dict get $::new_nets $name]
}

# Read every old D net before any D pin is moved
set d_nets {}
dict for {port entry} $port_map {
  lassign $entry kind target
  if {$kind in {old new} && ![dict exists $d_nets $target]} {
    dict set d_nets $target [pin_net [register $target] D]
  }
}

dict for {name entry} $new_insts {
  lassign $entry inst pins
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$name has no pin $pin"
    }
    if {![dict exists $port_map $net_name]} {
      $iterm connect [patch_net $net_name]
      continue
    }
    lassign [dict get $port_map $net_name] kind target
    switch $kind {
      clock - tree {
        lappend deferred [list $iterm $kind $target]
      }
      qn {
        set net [pin_net [register $target] QN]
        $iterm connect $net
        dict set changed_nets [$net getName] $net
      }
      old {
        set net [dict get $d_nets $target]
        $iterm connect $net
        dict set changed_nets [$net getName] $net
      }
      new {
        set d_pin [[register $target] findITerm D]
        set old_net [dict get $d_nets $target]
        $d_pin disconnect
        set net [odb::dbNet_create $block [db_name "${target}_rev2_d"]]
        $d_pin connect $net
        $iterm connect $net
        dict set changed_nets [$old_net getName] $old_net
        dict set new_nets [$net getName] $net
      }
    }
  }
}

# Remove cells left without a reader, and those behind them
set removed {}
set gone {}
set candidates [dict values $changed_nets]
while {[llength $candidates]} {
  set net [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  if {[dict exists $gone $net] || [llength [$net getBTerms]]} { continue }
  set readers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr readers }
  }
  set driver [net_driver $net]
  if {$readers > 0 || $driver eq "NULL" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} { continue }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend candidates [$iterm getNet]
    }
  }
  lappend removed [$driver getName]
  dict unset changed_nets [$net getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  dict set gone $net 1
}
puts "cells removed: [llength $removed] [join $removed]"

# Place each cell at the middle of what it connects to, the patch's own cells settling over a few rounds
proc anchors {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst} {
        lappend points $other_inst
      }
    }
  }
  return $points
}

# Put each new flop on its twin of the STORES path, whose register stages the stall path repeats, so that the
# stall event is registered beside the hub's store logic and again beside the counters
proc twin {name} {
  set name [string map {\\ {}} $name]
  set dollar [string first "\$" $name]
  set base [string range $name 0 [expr {$dollar - 1}]]
  set rules {
    {^u_west_hub\.port_closed_q$} u_west_hub.sweeping_q
    {^u_west_hub\.event_store_stalls_q$} u_west_hub.event_stores_q
    {^u_south\.u_regs\.u_counters\.store_stalls_q$} u_south.u_regs.u_counters.stores_q
    {^u_south\.u_regs\.u_counters\.store_stalls(\[\d+\])$} u_south.u_regs.u_counters.stores
  }
  foreach {pattern target} $rules {
    if {[regexp $pattern $base -> bit]} {
      return [register "$target$bit"]
    }
  }
  error "new flop $name has no twin"
}

set places {}
set pinned {}
dict for {name entry} $new_insts {
  set inst [lindex $entry 0]
  dict set places $name {}
  if {[$inst findITerm SI] ne "NULL"} {
    dict set places $name [inst_center [twin $name]]
    dict set pinned $name 1
  }
}
for {set round 0} {$round < 20} {incr round} {
  set next {}
  dict for {name entry} $new_insts {
    set inst [lindex $entry 0]
    if {[dict exists $pinned $name]} {
      dict set next $name [dict get $places $name]
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [anchors $inst] {
      set other_name [$other getName]
      if {[dict exists $new_insts $other_name]} {
        set point [dict get $places $other_name]
        if {$point eq {}} { continue }
      } else {
        set point [inst_center $other]
      }
      lassign $point x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {$count > 0} {
      dict set next $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    } else {
      dict set next $name [dict get $places $name]
    }
  }
  set places $next
}
dict for {name point} $places {
  if {$point eq {}} {
    error "cell $name connects to nothing placed"
  }
  set inst [lindex [dict get $new_insts $name] 0]
  lassign $point x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Legalize the new cells with every cell of the released layout locked
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement -verbose

# Connect the clocks, resets and ports where the cells now stand
proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set leaf_flops {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [dict exists $new_insts [$inst getName]]} { continue }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { continue }
  set clock_name [[$clock_pin getNet] getName]
  if {[regexp {^clknet_leaf_\d+_(clk|hclk|tck)$} $clock_name -> clock]} {
    dict lappend leaf_flops $clock [list $inst [inst_center $inst]]
  }
}

foreach item $deferred {
  lassign $item iterm kind target
  set place [inst_center [$iterm getInst]]
  set best "NULL"
  set best_distance 0
  if {$kind eq "clock"} {
    foreach flop [dict get $leaf_flops $target] {
      lassign $flop inst point
      set d [distance $place $point]
      if {$best eq "NULL" || $d < $best_distance} {
        set best [pin_net $inst CLK]
        set best_distance $d
      }
    }
  } else {
    # A port's own net is left to its input buffer, which every port has
    foreach net [buffer_tree $target] {
      if {[llength [$net getBTerms]] > 0} { continue }
      set driver [net_driver $net]
      set point [expr {$driver eq "NULL" ? $place : [inst_center $driver]}]
      if {$driver eq "NULL"} {
        set bterm [lindex [$net getBTerms] 0]
        set box [$bterm getBBox]
        set point [list [$box xMin] [$box yMin]]
      }
      set d [distance $place $point]
      if {$best eq "NULL" || $d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
  }
  if {$best eq "NULL"} {
    error "no net for [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($kind)"
  }
  $iterm connect $best
  dict set changed_nets [$best getName] $best
  puts [format "%s/%s on %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}

# Stitch each new flop into the top's chain in front of the nearest clk scan flop, and share its scan enable
foreach flop $new_flops {
  set place [inst_center $flop]
  set best "NULL"
  foreach candidate [dict get $leaf_flops clk] {
    lassign $candidate inst point
    if {[$inst findITerm SI] eq "NULL"} { continue }
    set d [distance $place $point]
    if {$best eq "NULL" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  set next_si [$best findITerm SI]
  set chain_net [$next_si getNet]
  [$flop findITerm SI] connect $chain_net
  [$flop findITerm SE] connect [pin_net $best SE]
  $next_si disconnect
  set qn [$flop findITerm QN]
  set output [$qn getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$flop getName]_qn"]
    $qn connect $output
    dict set new_nets [$output getName] $output
  }
  $next_si connect $output
  dict set changed_nets [$chain_net getName] $chain_net
  dict set changed_nets [[pin_net $best SE] getName] [pin_net $best SE]
  puts "scan: [$flop getName] before [$best getName]"
}

# Repair slew, capacitance, setup and hold on the new nets only: the released cells and nets are kept
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $new_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [dict get $start_insts [$inst getName]]
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Name the repair's buffers as revision 2 cells too, and count what changed
set added 0
set repair_index 0
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} { continue }
  incr added
  if {![dict exists $new_insts [$inst getName]]} {
    puts "repair: [$inst getName] ([[$inst getMaster] getName]) named rev2_repair_$repair_index"
    $inst rename "rev2_repair_$repair_index"
    incr repair_index
  }
}
puts "cells added: $added"
puts "cells removed: [llength $removed]"

# Reroute every net whose pins changed, then the router's own repairs
foreach net [dict values $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set rerouted {}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} {
    lappend rerouted [$net getName]
  }
}
puts "nets rerouted: [llength $rerouted]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/rev2_route_drc.rpt -verbose 1
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/rev2_route_drc.rpt -verbose 1
}

# Fill and connect the supplies of the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# List the new cells and the rerouted nets with their boxes in um, for the DRC draw of the revision
set changes [open $::env(RESULTS_DIR)/rev2_changes.txt w]
proc box_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]] && ![[$inst getMaster] isFiller]} {
    puts $changes "cell [$inst getName] [box_um [$inst getBBox]]"
  }
}
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  set box [odb::Rect]
  $box mergeInit
  foreach iterm [$net getITerms] {
    $box merge [$iterm getBBox]
  }
  puts $changes "net $name [box_um $box]"
}
close $changes

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/$::env(L1D_REV2_START).sdc $::env(RESULTS_DIR)/6_1_fill.sdc
