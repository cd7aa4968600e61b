# l1d_top scan shift mode

# Shift both scanned domains at 100 MHz from the tester
set clk_period 10000
set hclk_period 10000
set scan_value 1
source constraints/l1d_top/l1d_top.sdc
