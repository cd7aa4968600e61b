# l1d_top layout constraints

# Functional clocks with the test pins left free
set clk_period 1176
set hclk_period 2500
set scan_value free
source constraints/l1d_top/l1d_top.sdc

