# Top floorplan additions

set block [ord::get_db_block]
set db [ord::get_db]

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
# The registers of each unit keep their hierarchical names, so they are fenced by name, and the gates between
# them follow. Other cells may still use the space.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
# The hubs span the two bank rows, and the south strip takes the lower half of the south margin, so that the
# margins keep room for the repeaters of the buses.
set hub [expr {round($::env(L1D_HUB_WIDTH) * $dbu)}]
set rows_bottom [expr {[$core yMin] + round($::env(L1D_SOUTH_MARGIN) * $dbu)}]
set rows_top [expr {[$core yMax] - round($::env(L1D_NORTH_MARGIN) * $dbu)}]
set strip_top [expr {[$core yMin] + round($::env(L1D_SOUTH_MARGIN) / 2.0 * $dbu)}]
set units [list \
  west_hub u_west_hub.* [list [$core xMin] $rows_bottom [expr {[$core xMin] + $hub}] $rows_top] \
  east_hub u_east_hub.* [list [expr {[$core xMax] - $hub}] $rows_bottom [$core xMax] $rows_top] \
  south_strip u_south.* [list [expr {[$core xMin] + $hub}] [$core yMin] [expr {[$core xMax] - $hub}] $strip_top]]
foreach {name pattern box} $units {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region ${name}_cells]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "region $name: $members cells"
}
