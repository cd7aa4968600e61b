# l1d_bank ECO: the fill merge held at its last read

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(L1D_BANK_ECO_START).odb $::env(L1D_BANK_ECO_START).sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(L1D_BANK_ECO_PATCH_TCL)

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

# Patch ports and what each takes in the released layout:
#   qn REGISTER      the register's output (the kit's flops drive QN only, so the patch reads the inverse)
#   old REGISTER     the net that drove the register's D pin
#   new REGISTER     drives the register's D pin instead
set port_map [dict create \
  end_valid_n {qn u_merge.end_valid} \
  old_count_0 {old u_merge.count[0]} \
  new_count_0 {new u_merge.count[0]}]
for {set bit 0} {$bit < 4} {incr bit} {
  dict set port_map "count_n\[$bit\]" [list qn "u_merge.count\[$bit\]"]
}
foreach {port direction} $patch_ports {
  if {![dict exists $port_map $port]} {
    error "patch port $port has no place in the released layout"
  }
}

# Name the patch's cells and nets as the ECO's, with brackets escaped as in the released layout's names
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc patch_name {name} {
  if {[regexp {^_(\d+)_$} $name -> number]} {
    return "u_merge.eco_$number"
  }
  return "u_merge.eco_[db_name $name]"
}

# Make the patch's cells, which hold no register
set new_insts {}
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
    error "patch cell $name is a register, which this ECO does not add"
  }
  dict set new_insts $name [list [odb::dbInst_create $block $master $name] $pins]
}
puts "patch: [dict size $new_insts] cells"

# Connect the pins on the patch's own nets and on the registers of the released layout
set changed_nets {}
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
        set net [odb::dbNet_create $block [db_name "${target}_eco_d"]]
        $d_pin connect $net
        $iterm connect $net
        dict set changed_nets [$old_net getName] $old_net
        dict set new_nets [$net getName] $net
      }
    }
  }
}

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

set places {}
dict for {name entry} $new_insts {
  dict set places $name {}
}
for {set round 0} {$round < 20} {incr round} {
  set next {}
  dict for {name entry} $new_insts {
    set inst [lindex $entry 0]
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
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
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

# Name the repair's buffers as ECO cells too, and count what changed
set added 0
set repair_index 0
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} { continue }
  incr added
  if {![dict exists $new_insts [$inst getName]]} {
    puts "repair: [$inst getName] ([[$inst getMaster] getName]) named u_merge.eco_repair_$repair_index"
    $inst rename "u_merge.eco_repair_$repair_index"
    incr repair_index
  }
}
puts "cells added: $added"
puts "cells removed: 0"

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
puts "nets rerouted: [llength $rerouted] [join $rerouted]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}

# Fill and connect the supplies of the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# List the new cells and the rerouted nets with their boxes in um, for the DRC draw of the ECO
set changes [open $::env(RESULTS_DIR)/eco_changes.txt w]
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
file copy -force $::env(RESULTS_DIR)/$::env(L1D_BANK_ECO_START).sdc $::env(RESULTS_DIR)/6_1_fill.sdc
