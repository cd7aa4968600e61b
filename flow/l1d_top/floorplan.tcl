# Top floorplan additions

set block [ord::get_db_block]
set db [ord::get_db]

# Apply the layout tool's own settings, which tools/l1d_top.mk holds
if {[info exists ::env(L1D_TOP_TOOL_TCL)]} {
  foreach command $::env(L1D_TOP_TOOL_TCL) {
    puts "tool setting: $command"
    eval $command
  }
}

# Swap scan flops in
# Every rising-edge flop of clk and hclk becomes a scan flop of the same drive. The TAP stays off the chains
# because it controls test mode, and the reset synchronizers have no scan twin.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach clock {clk hclk} {
  foreach cell [all_registers -rise_clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
      continue
    }
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }
}
puts "scan flops swapped in: $swapped"

# Open the clock gates in scan shift
# Synthesis ties the test enable of its gates low. Hand it to scan_en, and drop ties that then drive nothing.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set tie_net [$test_enable getNet]
  $test_enable disconnect
  $test_enable connect $scan_enable
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set driver [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tie_net
    }
  }
  incr gates
}
puts "clock gates on scan_en: $gates"

# Hub and south strip regions
# Every cell carries its module's path in its name, so a unit is found by name, gates and registers alike. Other
# cells may still use a region's space.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bank_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    break
  }
}

# Find the spine's middle on the row grid
set spine_rows [expr {round(($::env(L1D_SOUTH_MARGIN) + $bank_height + $::env(L1D_SPINE) / 2.0) * $dbu / $row_height)}]
set spine_y [expr {[$core yMin] + $spine_rows * $row_height}]

# Keep the hub regions L1D_HUB_GAP away from the banks. Every bus that turns from a margin into a hub passes there,
# and a region that abutted the banks overflowed in global routing.
set hub_width [expr {round($::env(L1D_HUB_WIDTH) * $dbu)}]
set hub_gap [expr {round($::env(L1D_HUB_GAP) * $dbu)}]

# Collect the cells of one unit and their area
proc unit_cells {block pattern} {
  set cells {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend cells $inst
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [list $cells $area]
}

# Centre a hub region on the spine, tall enough to hold its cells at L1D_REGION_FILL
proc hub_box {area x_min x_max spine_y row_height} {
  set half [expr {$area / ($x_max - $x_min) / $::env(L1D_REGION_FILL) / 2.0}]
  set half [expr {int(ceil($half / $row_height)) * $row_height}]
  return [list $x_min [expr {$spine_y - $half}] $x_max [expr {$spine_y + $half}]]
}

# Fence each unit, the strip along the bottom of the south margin under the buses
set strip_top [expr {[$core yMin] + round($::env(L1D_SOUTH_STRIP) * $dbu)}]
foreach {name pattern} {west_hub u_west_hub.* east_hub u_east_hub.* south_strip u_south.*} {
  lassign [unit_cells $block $pattern] cells area
  switch $name {
    west_hub {
      set box [hub_box $area [$core xMin] [expr {[$core xMin] + $hub_width - $hub_gap}] $spine_y $row_height]
    }
    east_hub {
      set box [hub_box $area [expr {[$core xMax] - $hub_width + $hub_gap}] [$core xMax] $spine_y $row_height]
    }
    south_strip {
      set box [list [expr {[$core xMin] + $hub_width}] [$core yMin] [expr {[$core xMax] - $hub_width}] $strip_top]
    }
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region ${name}_cells]
  foreach inst $cells {
    $group addInst $inst
  }
  lassign $box x0 y0 x1 y1
  puts [format "region %s: %d cells, %.1f um2, box %.3f %.3f %.3f %.3f, %.0f%% full" $name [llength $cells] \
    [expr {$area / $dbu / $dbu}] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
    [expr {$y1 / double($dbu)}] [expr {100.0 * $area / (double($x1 - $x0) * ($y1 - $y0))}]]
}
