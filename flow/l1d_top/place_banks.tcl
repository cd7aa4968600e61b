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
