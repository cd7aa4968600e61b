# Bank placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the banks by their master
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  }
}
if {[llength $banks] != 8} {
  error "expected 8 bank instances, found [llength $banks]"
}
set master [[lindex $banks 0] getMaster]
set bank_width [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]
puts "bank [$master getName]: $bank_width x $bank_height um"

# Snap columns to 0.432 um, the common multiple of the site width and the M3 and M5 pitches, so that the bank pins
# stay on the top's tracks in both orientations. Snap the column pitch to 6.912 um, which is also twelve M7 pitches,
# so that the M7 straps cross every bank at the same places. Snap rows to the row height.
set column_grid 0.432
set pitch_grid 6.912
set row_grid 0.27
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set west_x [expr {ceil(($core_x + $::env(L1D_HUB_WIDTH)) / $column_grid) * $column_grid}]
set column_pitch [expr {floor(($bank_width + $::env(L1D_CHANNEL)) / $pitch_grid) * $pitch_grid}]
set south_y [expr {ceil(($core_y + $::env(L1D_SOUTH_MARGIN)) / $row_grid) * $row_grid}]
set north_y [expr {floor(($south_y + $bank_height + $::env(L1D_SPINE)) / $row_grid) * $row_grid}]

# Place banks 0 to 3 west to east in the north row and 4 to 7 in the south row, mirrored so that both load
# edges face the spine
foreach inst $banks {
  set name [$inst getName]
  if {![regexp {u_bank(\d)$} $name -> index]} {
    error "bank instance $name is not named u_bankN"
  }
  set x [expr {$west_x + ($index % 4) * $column_pitch}]
  if {$index < 4} {
    set location [list $x $north_y]
    set orientation R0
  } else {
    set location [list $x $south_y]
    set orientation MX
  }
  place_macro -macro_name $name -location $location -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
  puts [format "%s at %.3f %.3f %s" $name {*}$location $orientation]
}

puts [format "column channel %.3f um, spine %.3f um" [expr {$column_pitch - $bank_width}] \
  [expr {$north_y - $south_y - $bank_height}]]

# Fence the grant copies of each column and row along the bank's L2 edge
# A column's copies of the east hub's grant registers gate that column's chains, so they must sit at the column.
# Left free, the placer pulls them towards the next-grant logic in the hub, and the grant then crosses the die
# again in the cycle that collects the chain. Within the strip the placer weighs the grant's way in from the hub
# against its way out to the chain. The strip is two rows deep because other cells stay out of it.
set channel [expr {$column_pitch - $bank_width}]
set fence_depth 0.54
set fence_gap 1.08
set fences {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^gen_column\[(\d)\]\.u_(wb|miss)_grant_column\.stage_q\[(\d)\]} $name -> column kind row]} {
    continue
  }
  set fence "column${column}_[expr {$row ? "south" : "north"}]"
  if {![dict exists $fences $fence]} {
    set bank [$block findInst "u_bank[expr {$column + 4 * $row}]"]
    set bank_box [$bank getBBox]
    set x0 [expr {[$bank_box xMin] / double($dbu) - $channel / 2.0}]
    set x1 [expr {[$bank_box xMax] / double($dbu) + $channel / 2.0}]
    if {[$bank getOrient] eq "R0"} {
      set y0 [expr {[$bank_box yMax] / double($dbu) + $fence_gap}]
    } else {
      set y0 [expr {[$bank_box yMin] / double($dbu) - $fence_gap - $fence_depth}]
    }
    set region [odb::dbRegion_create $block $fence]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round(($y0 + $fence_depth) * $dbu)}]
    $region setRegionType INCLUSIVE
    dict set fences $fence [odb::dbGroup_create $region ${fence}_cells]
    puts [format "fence %s: %.2f to %.2f, y %.2f" $fence $x0 $x1 $y0]
  }
  [dict get $fences $fence] addInst $inst
}
puts "grant copies fenced in [dict size $fences] strips"
