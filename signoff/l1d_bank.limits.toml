# l1d_bank: the specification's limits for one bank partition
kind = "block"
kit = "asap7"

# twice the planned 24,000 instances
cells = 48000

# 3% per rail at 1.25 times the peak workload is 2.4% at the workload's power, 0.8% of it inside the bank
[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# specified SRAM power, each macro accessed every cycle
[power]
macro_mw = { fakeram_256x64 = 1.6, fakeram7_256x32 = 0.9, fakeram_32x46 = 0.4 }

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# outline at RTL freeze: the routed bank's cells, taps and macros (about 6,890 um2) at 54% utilization,
# less 0.5 points, with the 1.08 um edge band
[[goal]]
figure = "die_area_um2"
max = 13400
