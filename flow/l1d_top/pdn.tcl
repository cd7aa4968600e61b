# Top power grid

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps sit on a 50 um grid from (25, 25) on the die, VDD where column and row add up to an even number. M9 and M8
# carry VDD and VSS pairs of 2 um straps every 6.25 um, one pair centred under each column and row of bumps, so that
# a 16 um pad lands on two or three straps of its net. With 1.6 um straps every 25 um, most of the drop lay in
# spreading the current over M8 and M9 between the bumps of one net, which stand 70 um apart.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set bump_first 25.0
set strap_pitch 6.25
set strap_width 2.0
set strap_gap 1.125
set pair_half [expr {($strap_width + $strap_gap) / 2.0}]
set m9_offset [expr {$bump_first - $pair_half - $core_x}]
set m8_offset [expr {$bump_first - $pair_half - $core_y}]

# Give every bank column twelve pairs of M7 straps in the same places, starting 1 um inside the bank
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend columns [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
  }
}
set columns [lsort -real -unique $columns]
set m7_pitch [expr {([lindex $columns 1] - [lindex $columns 0]) / 12.0}]
set m7_offset [expr {fmod([lindex $columns 0] + 1.0 - $core_x, $m7_pitch)}]

# Core grid from the rails to the bump straps
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.416 -pitch $m7_pitch -offset $m7_offset -snap_to_grid
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing $strap_gap -pitch $strap_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing $strap_gap -pitch $strap_pitch -offset $m9_offset

# Space the V6 and V8 cuts as the rule deck wants, wider than the via generator's default
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the banks' M6 supply pins to the M7 straps that cross them
define_pdn_grid -name bank -macro -cells l1d_bank -voltage_domains CORE -halo 0
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
