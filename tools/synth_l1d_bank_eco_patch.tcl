# Bank ECO patch synthesis

set options [dict create -out build/l1d_bank_eco/patch -sdc constraints/l1d_bank_eco/patch.sdc -threads 4 \
  -libs {} -lefs {} -files {}]
foreach {name value} $argv {
  if {![dict exists $options $name]} { error "unknown argument $name" }
  dict set options $name $value
}
set out [dict get $options -out]
file mkdir $out
puts "synthesis of the bank ECO patch into $out"

foreach lib [dict get $options -libs] {
  read_liberty $lib
}
read_lef [dict get $options -lefs]

# The bank's own cell choices
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* ICG*}
set_design_rules -same_polarity
set_thread_count [dict get $options -threads]

read_rtl -top l1d_bank_eco_patch {*}[dict get $options -files]
read_sdc [dict get $options -sdc]

synthesize -effort high
report_results
report_cell_usage > $out/cells.txt
report_checks -path_count 4 > $out/paths.txt
write_netlist -flat -paths $out/l1d_bank_eco_patch.v
