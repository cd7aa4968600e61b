# Revision 2 patch logic, synthesized on its own, in ps

# The clock is set tighter than the core period, because the placed patch shares the south strip with
# longer wires and up to 70 ps of skew between its flops, which this synthesis does not see.
create_clock -name clk -period 700 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
create_clock -name tck -period 20000 [get_ports tck]

# Each input is a register output or a buffered port of the released top, and each output drives a
# register's D pin there. About half the period is left to the wires and buffers on either side.
set_input_delay 250 -clock clk [get_ports {core_st_valid store_ready_n sweeping_n mbist_n core_rst_n access_* old_access_response*}]
set_output_delay 150 -clock clk [get_ports new_access_response*]
set_input_delay 1200 -clock hclk [get_ports {hresetn ahb_* old_ahb_*}]
set_output_delay 600 -clock hclk [get_ports new_ahb_*]
set_input_delay 5000 -clock tck [get_ports {tap_* old_tap_*}]
set_output_delay 5000 -clock tck [get_ports new_tap_*]
set_clock_groups -asynchronous -group clk -group hclk -group tck
