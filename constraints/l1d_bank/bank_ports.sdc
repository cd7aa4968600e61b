# l1d_bank port budgets

# Loads
set_load 5 [all_outputs]

# Budgets outside the bank, from the top's registers. The functional inputs come from the hubs over buses of
# 100 um and more, whose least delay at FF is far above 40 ps (the flat timing of the top of 5dd7b0f had 56.6 ps
# of hold slack left at the worst bank input with a budget of 40), so their minimum is 80 and the bank pads no
# functional input for hold. Reset and scan inputs keep 40, because a scan input can come straight from another
# bank's scan output.
set input_max 600
set input_min 80
set test_input_min 40
set output_min 0

# The top's paths from the bank outputs across the die take up to about 780 ps (the writeback select into the east
# hub, routed top of 6dff8d4), more than a 640 ps share, and the bank drives each output from a register near its pin
# with over 200 ps to spare, so the top takes 760 ps of the cycle.
set output_max 760

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Load requests and wakes on the spine
set spine_inputs [get_ports {ld0_valid ld0_addr* ld1_valid ld1_addr* wake_grant}]
set spine_outputs [get_ports {ld0_resp_* ld1_resp_* wake_valid wake_set*}]
set_input_delay {*}$outside -max $input_max $spine_inputs
set_input_delay {*}$outside -min $input_min $spine_inputs
set_output_delay {*}$outside -max $output_max $spine_outputs
set_output_delay {*}$outside -min $output_min $spine_outputs

# Store port
set store_inputs [get_ports {st_valid st_addr* st_data* st_mask*}]
set_input_delay {*}$outside -max $input_max $store_inputs
set_input_delay {*}$outside -min $input_min $store_inputs
set_output_delay {*}$outside -max $output_max [get_ports st_credit]
set_output_delay {*}$outside -min $output_min [get_ports st_credit]

# Fill and probe channels
set l2_inputs [get_ports {fill_valid fill_set* fill_grant* fill_last fill_data* prb_valid prb_kind prb_addr* miss_ready wb_ready}]
set l2_outputs [get_ports {fill_ready prb_ready miss_valid miss_kind miss_addr* wb_valid wb_kind* wb_addr* wb_last wb_data*}]
set_input_delay {*}$outside -max $input_max $l2_inputs
set_input_delay {*}$outside -min $input_min $l2_inputs
set_output_delay {*}$outside -max $output_max $l2_outputs
set_output_delay {*}$outside -min $output_min $l2_outputs

# MBIST bus
set mbist_inputs [get_ports {mbist_mode mbist_valid mbist_write mbist_addr* mbist_data mbist_enable*}]
set mbist_outputs [get_ports {mbist_fail* mbist_empty mbist_sweeping}]
set_input_delay {*}$outside -max $input_max $mbist_inputs
set_input_delay {*}$outside -min $input_min $mbist_inputs
set_output_delay {*}$outside -max $output_max $mbist_outputs
set_output_delay {*}$outside -min $output_min $mbist_outputs

# Reset and scan
set test_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max $input_max $test_inputs
set_input_delay {*}$outside -min $test_input_min $test_inputs
set_output_delay {*}$outside -max $output_max [get_ports scan_out*]
set_output_delay {*}$outside -min $output_min [get_ports scan_out*]
