# Bad limits for flat timing

# Add 400 ps of setup uncertainty to the core clock, far more than any path has to spare
set_clock_uncertainty -setup 435 [get_clocks clk]

# Plant electrical limits that the clock tree's leaf nets exceed
set_max_transition 30 [current_design]
set_max_capacitance 5 [current_design]
set_max_fanout 8 [current_design]
