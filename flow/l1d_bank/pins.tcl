# l1d_bank pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Return the ports whose names match any of the patterns, in bit order
proc ports_matching {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    if {![llength $names]} {
        error "no port matches $patterns"
    }
    return [lsort -dictionary $names]
}

# Spread the groups along an edge west to east, each over a stretch in proportion to its pin count.
# Pins alternate between M3 and M5 on the tracks, so that either layer keeps a free track between pins.
proc spread_groups {block edge y width groups} {
    set margin 2.0
    set total 0
    foreach patterns $groups {
        incr total [llength [ports_matching $block $patterns]]
    }
    set pitch [expr {($width - 2 * $margin) / $total}]
    set index 0
    foreach patterns $groups {
        set names [ports_matching $block $patterns]
        set start [expr {$margin + $index * $pitch}]
        foreach name $names {
            set x [expr {$margin + ($index + 0.5) * $pitch}]
            if {$index % 2} {
                set layer M5
                set x [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
            } else {
                set layer M3
                set x [expr {0.009 + 0.036 * round(($x - 0.009) / 0.036)}]
            }
            place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
            incr index
        }
        puts [format "pins: %4d on the %s edge from %6.2f to %6.2f um (%s)" [llength $names] $edge $start \
            [expr {$margin + $index * $pitch}] $patterns]
    }
}

# Load ports, clock and reset on the spine edge
spread_groups $block bottom 0.0 $die_width {
    {ld0_*}
    {wake_* clk rst_n}
    {ld1_*}
}

# L2 channels, store port and test access on the L2 edge
spread_groups $block top $die_height $die_width {
    {st_*}
    {fill_*}
    {prb_* miss_*}
    {mbist_* scan_* test_mode}
    {wb_*}
}
