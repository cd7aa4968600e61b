# l1d_bank macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site_width 0.054
set row_height 0.270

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
set column_height [expr {2 * $data_height}]
set column_y [snap [expr {($core_y0 + $core_y1 - $column_height) / 2}] $core_y0 $row_height]
set east_x [snap [expr {$core_x1 - $data_width}] $core_x0 $site_width]
place_ram [lindex $data_rams 0] $core_x0 $column_y MY
place_ram [lindex $data_rams 1] $core_x0 [expr {$column_y + $data_height}] MY
place_ram [lindex $data_rams 2] $east_x $column_y R0
place_ram [lindex $data_rams 3] $east_x [expr {$column_y + $data_height}] R0

# Tags back to back in the lower centre, near the load pipeline, pins facing the compare logic on both sides
set tag_master [[$block findInst [lindex $tag_rams 0]] getMaster]
set tag_width [expr {[$tag_master getWidth] / double($dbu)}]
set tag_height [expr {[$tag_master getHeight] / double($dbu)}]
set middle_x [snap [expr {($core_x0 + $core_x1) / 2}] $core_x0 $site_width]
set tag_y [snap [expr {$core_y0 + 0.16 * ($core_y1 - $core_y0)}] $core_y0 $row_height]
set tag_west_x [snap [expr {$middle_x - $tag_width}] $core_x0 $site_width]
place_ram [lindex $tag_rams 0] $tag_west_x $tag_y R0
place_ram [lindex $tag_rams 1] $tag_west_x [expr {$tag_y + $tag_height}] R0
place_ram [lindex $tag_rams 2] $middle_x $tag_y MY
place_ram [lindex $tag_rams 3] $middle_x [expr {$tag_y + $tag_height}] MY

# Byte valids and miss records back to back in the upper centre, near the fill and store logic
set valid_master [[$block findInst [lindex $valid_rams 0]] getMaster]
set valid_width [expr {[$valid_master getWidth] / double($dbu)}]
set valid_height [expr {[$valid_master getHeight] / double($dbu)}]
set valid_y [snap [expr {$core_y1 - 0.14 * ($core_y1 - $core_y0) - $valid_height}] $core_y0 $row_height]
set miss_y [snap [expr {$valid_y + $valid_height - $tag_height}] $core_y0 $row_height]
place_ram [lindex $valid_rams 0] [snap [expr {$middle_x - $valid_width}] $core_x0 $site_width] $valid_y R0
place_ram [lindex $miss_rams 0] $middle_x $miss_y MY
