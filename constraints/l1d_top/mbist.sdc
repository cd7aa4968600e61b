# l1d_top MBIST mode

# March test at the core clock, with the test pins in functional use
set clk_period 1176
set hclk_period 2500
set scan_value 0
source constraints/l1d_top/l1d_top.sdc
