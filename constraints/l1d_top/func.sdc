# l1d_top functional mode

set clk_period 1176
set hclk_period 2500
set scan_value 0
source constraints/l1d_top/l1d_top.sdc
