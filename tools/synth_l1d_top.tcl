# l1d_top synthesis

# Read the arguments
set options [dict create -out build/l1d_top/synth -sdc constraints/l1d_top/func.sdc -threads 4 -defines {} \
  -include {} -libs {} -lefs {} -files {}]
foreach {name value} $argv {
  if {![dict exists $options $name]} { error "unknown argument $name" }
  dict set options $name $value
}
set out [dict get $options -out]
file mkdir $out
puts "synthesis of l1d_top into $out"

# Load the slow corner, the bank's abstract last
foreach lib [dict get $options -libs] {
  read_liberty $lib
}
read_lef [dict get $options -lefs]

# Bar flip-flops without a scan twin, scan flops and all clock gates but the one that synthesis puts in
# The reset synchronizers need the flop with an asynchronous reset, so it stays in.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Gate the clock of every enable that holds eight bits or more
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count [dict get $options -threads]

# Read the RTL of the top's own logic, the bank coming from its Liberty cell
set rtl_options [list -top l1d_top]
foreach dir [dict get $options -include] {
  lappend rtl_options -include $dir
}
foreach define [dict get $options -defines] {
  lappend rtl_options -define $define
}
read_rtl {*}$rtl_options {*}[dict get $options -files]
read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# Build
synthesize -effort high -stages $out/stages
report_results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/l1d_top.v
