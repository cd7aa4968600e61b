# Bank ECO patch logic, synthesized on its own, in ps

# The patch has no register. Its inputs are outputs of the merge's registers and the net at count[0]'s D
# pin, which the released layout reaches with about 119 ps of slack at SS, so the patch gets 60 ps.
create_clock -name clk -period 1176
set_input_delay 250 -clock clk [get_ports {count_n* end_valid_n}]
set_input_delay 800 -clock clk [get_ports old_count_0]
set_output_delay 316 -clock clk [get_ports new_count_0]
