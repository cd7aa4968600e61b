# l1d_bank synthesis

# Read the arguments
set options [dict create -out build/l1d_bank/synth -sdc constraints/l1d_bank/flow.sdc -threads 8 -defines {} -include {} -libs {} -lefs {} -files {}]
foreach {name value} $argv {
    if {![dict exists $options $name]} { error "unknown argument $name" }
    dict set options $name $value
}
set out [dict get $options -out]
file mkdir $out
puts "synthesis of l1d_bank into $out"

# Load the slow corner
foreach lib [dict get $options -libs] {
    read_liberty $lib
}
read_lef [dict get $options -lefs]

# Bar flip-flops without a scan twin, scan flops and every clock gate but the inferred one
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L}

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate the clock of every register group of 16 bits or more that shares an enable.
# The gates' test enables are tied low here, and the layout ties them to scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16

set_thread_count [dict get $options -threads]

# Read the RTL
set rtl_options [list -top l1d_bank]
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
write_hints $out/hints
write_netlist $out/l1d_bank.v
