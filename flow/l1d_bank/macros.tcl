# l1d_bank macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site_width 0.054

# The SRAM pins are M4 squares 0.012 um above a multiple of the M4 track pitch (0.048 um) from the macro's
# origin, so every macro stands at a multiple of that pitch, or the router finds no access to its pins.
# Lone macros stand at multiples of 2.16 um, where row edges and M4 tracks meet.
set track_pitch 0.048
set base_pitch 2.16

# Keep macros that stand back to back or stacked this far apart, because their obstructions break the
# spacing rules on M1 to M4 at gaps of a few tens of nanometres
set macro_gap 0.54

# Find the macros by their masters
set data_rams {}
set tag_rams {}
set miss_rams {}
set valid_rams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    switch -glob -- $master {
        fakeram_256x64 { lappend data_rams $name }
        fakeram7_256x32 { lappend valid_rams $name }
        fakeram_32x46 {
            if {[string match -nocase *miss* $name]} {
                lappend miss_rams $name
            } else {
                lappend tag_rams $name
            }
        }
    }
}
set data_rams [lsort -dictionary $data_rams]
set tag_rams [lsort -dictionary $tag_rams]
foreach {kind names count} [list data $data_rams 4 tag $tag_rams 4 miss $miss_rams 1 valid $valid_rams 1] {
    if {[llength $names] != $count} {
        error "expected $count $kind macros, found [llength $names]: $names"
    }
    puts "macros: $kind $names"
}

# Round a position in microns down to the placement grid
proc snap {value origin step} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

# Round a position in microns up to the grid
proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

proc place_ram {name x y orient} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    set inst [[ord::get_db_block] findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts [format "macros: %-40s %-4s %8.3f %8.3f %8.3f %8.3f" $name $orient \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Data ways in two columns at the west and east edges, pins turned inward
set data_master [[$block findInst [lindex $data_rams 0]] getMaster]
set data_width [expr {[$data_master getWidth] / double($dbu)}]
set data_height [expr {[$data_master getHeight] / double($dbu)}]
set column_height [expr {2 * $data_height + $macro_gap}]
set column_y [snap [expr {($core_y0 + $core_y1 - $column_height) / 2}] 0 $base_pitch]
set upper_data_y [snap_up [expr {$column_y + $data_height + $macro_gap}] $track_pitch]
set east_x [snap [expr {$core_x1 - $data_width}] $core_x0 $site_width]
place_ram [lindex $data_rams 0] $core_x0 $column_y MY
place_ram [lindex $data_rams 1] $core_x0 $upper_data_y MY
place_ram [lindex $data_rams 2] $east_x $column_y R0
place_ram [lindex $data_rams 3] $east_x $upper_data_y R0

# Tags back to back in the lower centre, near the load pipeline, pins facing the compare logic on both sides
set tag_master [[$block findInst [lindex $tag_rams 0]] getMaster]
set tag_width [expr {[$tag_master getWidth] / double($dbu)}]
set tag_height [expr {[$tag_master getHeight] / double($dbu)}]
set middle_x [snap [expr {($core_x0 + $core_x1) / 2}] $core_x0 $site_width]
set tag_y [snap [expr {$core_y0 + 0.16 * ($core_y1 - $core_y0)}] 0 $base_pitch]
set upper_tag_y [snap_up [expr {$tag_y + $tag_height + $macro_gap}] $track_pitch]
set tag_west_x [snap [expr {$middle_x - $macro_gap - $tag_width}] $core_x0 $site_width]
place_ram [lindex $tag_rams 0] $tag_west_x $tag_y R0
place_ram [lindex $tag_rams 1] $tag_west_x $upper_tag_y R0
place_ram [lindex $tag_rams 2] $middle_x $tag_y MY
place_ram [lindex $tag_rams 3] $middle_x $upper_tag_y MY

# Byte valids and miss records back to back in the upper centre, near the fill and store logic
set valid_master [[$block findInst [lindex $valid_rams 0]] getMaster]
set valid_width [expr {[$valid_master getWidth] / double($dbu)}]
set valid_height [expr {[$valid_master getHeight] / double($dbu)}]
set valid_y [snap [expr {$core_y1 - 0.14 * ($core_y1 - $core_y0) - $valid_height}] 0 $base_pitch]
set miss_y [snap [expr {$valid_y + $valid_height - $tag_height}] 0 $track_pitch]
place_ram [lindex $valid_rams 0] [snap [expr {$middle_x - $macro_gap - $valid_width}] $core_x0 $site_width] $valid_y R0
place_ram [lindex $miss_rams 0] $middle_x $miss_y MY
