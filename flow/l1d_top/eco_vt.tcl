# l1d_top SLVT swap on the routed top

# Sign-off times the long bus paths from the hubs to the far banks up to 37 ps slower than the flow's own extraction
# does. The worst path to each endpoint that sign-off failed (L1D_TOP_ECO_ENDPOINTS), and to each endpoint within
# L1D_TOP_ECO_MARGIN of failing here, gets SLVT cells. Each SLVT cell has the footprint and pins of its LVT and RVT
# twins, so no cell moves and no route changes.
set slvt_corners {slow SS fast FF}
source flow/l1d_top/slvt_views.tcl

# Time the extracted routes, read back from SPEF as the final report does
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_vt.spef
read_spef $::env(RESULTS_DIR)/eco_vt.spef
set db [ord::get_db]
puts [format "eco: before, setup %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Collect the data cells of a path from its startpoint on, so that the clock tree keeps its cells
set ::candidates [dict create]
proc collect_path_cells {path_end} {
  set pins [[$path_end path] pins]
  set names [lmap pin $pins { get_full_name $pin }]
  set first [lsearch -exact $names [get_full_name [get_property $path_end startpoint]]]
  set last [lsearch -exact $names [get_full_name [get_property $path_end endpoint]]]
  if {$first < 0 || $last < 0} { error "eco: no data path found to [get_full_name [get_property $path_end endpoint]]" }
  foreach pin [lrange $pins [expr {min($first, $last)}] [expr {max($first, $last)}]] {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} continue
    dict set ::candidates [get_full_name $inst] 1
  }
}

# Take the worst path to each listed endpoint
set ends 0
set listing [open $::env(L1D_TOP_ECO_ENDPOINTS)]
foreach line [split [read $listing] "\n"] {
  set endpoint [lindex [regsub {#.*} $line ""] 0]
  if {$endpoint eq ""} continue
  incr ends
  collect_path_cells [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint]] 0]
}
close $listing

# Take the worst path to every endpoint within L1D_TOP_ECO_MARGIN ps of failing setup on this extraction, which
# reads long wires lighter than sign-off's (runs/l1d_top_correlation.rst)
set near 0
foreach path_end [find_timing_paths -path_delay max -slack_max $::env(L1D_TOP_ECO_MARGIN) -group_path_count 2000 \
    -endpoint_path_count 1] {
  incr near
  collect_path_cells $path_end
}
puts "eco: $near endpoints within $::env(L1D_TOP_ECO_MARGIN) ps of failing setup"

# Swap each to its SLVT twin, where the kit has one
set swapped {}
foreach name [dict keys $::candidates] {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_[RL]$} $master -> base]} continue
  set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
  if {[llength $twin] == 0 || [$db findMaster ${base}_ASAP7_75t_SL] eq "NULL"} continue
  replace_cell [get_cells $name] [lindex $twin 0]
  lappend swapped [list $name $master]
}
puts "eco: $ends endpoints listed, [llength $swapped] cells swapped to SLVT"

# Take back the swaps on any path that now has less hold slack than L1D_TOP_ECO_HOLD_MARGIN, which covers what this
# extraction reads lighter than sign-off's at FF
set restored 0
foreach path_end [find_timing_paths -path_delay min -slack_max $::env(L1D_TOP_ECO_HOLD_MARGIN) -group_path_count 2000 \
    -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} continue
    set name [get_full_name $inst]
    foreach entry $swapped {
      if {[lindex $entry 0] eq $name} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $entry 1]] 0]
        incr restored
      }
    }
  }
}
puts [format "eco: after, setup %.1f ps, hold %.1f ps, %d swaps taken back for hold" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $restored]
