# l1d_top constraints

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]

# Fabric clock
create_clock -name hclk -period $hclk_period [get_ports hclk]

# Test clock
create_clock -name tck -period 20000 [get_ports tck]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold test_mode and scan_en at the value of the mode being timed, because scan muxes and clock-gate test enables
# would otherwise give every register a second, untimeable data source. The layout leaves both free, so that
# repair sees the shift paths' hold as well as the functional paths, and buffers both nets.
if {$scan_value ne "free"} {
  set_case_analysis $scan_value [get_ports {test_mode scan_en}]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set test [at_mean_arrival tck]

# Load ports
set load_inputs [get_ports {core_ld0_valid core_ld0_addr* core_ld1_valid core_ld1_addr*}]
set load_outputs [get_ports {core_ld0_ready core_ld0_resp_* core_ld1_ready core_ld1_resp_* core_ld_wake_*}]
set_input_delay {*}$core -max 765 $load_inputs
set_input_delay {*}$core -min 0 $load_inputs
set_output_delay {*}$core -max 765 $load_outputs
set_output_delay {*}$core -min 0 $load_outputs

# Store port
set store_inputs [get_ports {core_st_valid core_st_addr* core_st_data* core_st_mask*}]
set store_outputs [get_ports {core_st_ready core_st_drained}]
set_input_delay {*}$core -max 530 $store_inputs
set_input_delay {*}$core -min 0 $store_inputs
set_output_delay {*}$core -max 530 $store_outputs
set_output_delay {*}$core -min 0 $store_outputs

# L2 channels
set l2_inputs [get_ports {l2_req_credit l2_prb_valid l2_prb_kind l2_prb_addr* l2_fill_valid l2_fill_id* l2_fill_grant*
    l2_fill_last l2_fill_data* l2_wb_credit}]
set l2_outputs [get_ports {l2_req_valid l2_req_kind l2_req_addr* l2_req_id* l2_prb_credit l2_fill_credit l2_wb_valid
    l2_wb_kind* l2_wb_addr* l2_wb_id* l2_wb_last l2_wb_data* l2_link_up}]
set_input_delay {*}$core -max 590 $l2_inputs
set_input_delay {*}$core -min 0 $l2_inputs
set_output_delay {*}$core -max 590 $l2_outputs
set_output_delay {*}$core -min 0 $l2_outputs

# AHB-Lite
# hresetn is released synchronously to hclk by the system, so it is timed like the bus
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric -max 1100 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# TAP
# The tester drives tms and tdi from the falling edge of tck and samples tdo half a period after it changes
set_input_delay {*}$test -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$test -min 0 [get_ports {tms tdi}]
set_output_delay {*}$test -max 5000 [get_ports tdo]
set_output_delay {*}$test -min 0 [get_ports tdo]

# Scan ports
# Chain 35 starts with the top's hclk flops, so its input is timed on hclk.
set scan_delay [expr {0.3 * $clk_period}]
set core_scan_inputs {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_inputs]
set_input_delay {*}$core -max $scan_delay $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_input_delay {*}$fabric -max [expr {0.3 * $hclk_period}] [get_ports {scan_in[35]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$core -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Asynchronous resets
# rst_n is asserted without a clock into the core reset synchronizer and clears both its stages at once. The
# second stage drives every synchronous reset of the core domain, so the timer sees an arc from rst_n through that
# stage's asynchronous clear to each of them, even with test_mode held at 0. Bound that arc to one core period and
# drop hold, because the synchronizer takes care of the release in functional use.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# trst_n resets the TAP with tck stopped and is released through synchronizers on tck and, for the MBIST start
# receiver, on clk. Its assertion only has to arrive within a TAP cycle, so bound it to one TAP period, and drop
# hold for the same reason.
set_max_delay 20000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# Clock-domain crossings
# The AHB register path reaches the core domain through a handshake synchronizer whose data is held until it is
# acknowledged. Bound it to one core period, so that every bit settles within one sampling cycle, and drop hold
# because the clocks have no phase relation.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Read data and status bits return from the core domain under the same handshake or through per-bit
# synchronizers. Bound and drop hold as above.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# The MBIST start request crosses from the TAP into the core domain through a synchronizer, with its selection held
# in the TAP register. Bound and drop hold as above.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# MBIST status is captured by the TAP at Capture-DR from registers that stay still once the run has ended. Bound
# and drop hold as above.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
