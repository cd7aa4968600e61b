# Revision 2 patch synthesis

set options [dict create -out build/l1d_top_rev2/patch -sdc constraints/l1d_top_rev2/patch.sdc -threads 4 \
  -libs {} -lefs {} -files {}]
foreach {name value} $argv {
  if {![dict exists $options $name]} { error "unknown argument $name" }
  dict set options $name $value
}
set out [dict get $options -out]
file mkdir $out
puts "synthesis of the revision 2 patch into $out"

foreach lib [dict get $options -libs] {
  read_liberty $lib
}
read_lef [dict get $options -lefs]

# The flops are swapped for scan flops in the layout, as the top's are; no clock gates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*}

# Keep every register under its own name and polarity, as the top's synthesis does
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count [dict get $options -threads]

# Keep each unit's cells under its path, so that the layout can put them into that unit's region
set_keep_hierarchy -all -across

read_rtl -top l1d_rev2_patch {*}[dict get $options -files]
read_sdc [dict get $options -sdc]

synthesize -effort high
report_results
report_cell_usage > $out/cells.txt
report_checks -path_count 10 > $out/paths.txt
write_netlist -flat -paths $out/l1d_rev2_patch.v
