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

# Group every cell under its module, so that the hub and south strip regions of the floorplan can take their gates
# as well as their registers. Logic is still optimized across the module borders.
set_keep_hierarchy -all -across

# Keep the borders of the synchronizer wrappers, so that no logic of either clock is merged into them and the test
# mode multiplexer of the reset synchronizer stays a cell of its own
set_keep_hierarchy {l1d_reset_sync l1d_sync* l1d_handshake_receive*}

# Read the RTL of the top's own logic, the bank coming from its Liberty cell
set rtl_options [list -top l1d_top]
foreach dir [dict get $options -include] {
  lappend rtl_options -include $dir
}
foreach define [dict get $options -defines] {
  lappend rtl_options -define $define
}
read_rtl {*}$rtl_options {*}[dict get $options -files]

# Keep the load-return, wake, writeback and miss chains as written, one OR stage at each bank column. The spine and the
# margins are sized for one bus of each kind, and a flattened chain sends every bank's bus to its hub on its own
# wires. The constant ends of the chains are left out.
set chain_nets {}
foreach net [get_nets {return0_chain* return1_chain* wake_chain* wb_north_chain* wb_south_chain* miss_north_chain* miss_south_chain*}] {
  set name [get_full_name $net]
  if {![regexp {^(return|wake)\w*\[4\]} $name] && ![regexp {^(wb|miss)_\w*\[0\]} $name]} {
    lappend chain_nets $net
  }
}
set_dont_touch $chain_nets
puts "chain nets kept: [llength $chain_nets]"

read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# Build
synthesize -effort high -stages $out/stages
report_results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist -flat -paths $out/l1d_top.v
