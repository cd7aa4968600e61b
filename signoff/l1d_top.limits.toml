# l1d_top: the specification's limits for the top with its eight banks
kind = "block"
kit = "asap7"

# twice the planned 16,000 instances of the top's own logic
cells = 32000

# 3% per rail at 1.25 times the peak workload is 2.4% at the workload's power, 1.6% of it from the bumps to the bank pins
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock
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

# fabric clock
[[timing.clock]]
name = "hclk"
modes = ["func", "mbist"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# test clock
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.035]

# core ports
[[timing.port]]
name = "core_ld*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]

[[timing.port]]
name = "core_st*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# L2 channels
[[timing.port]]
name = "l2_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

# AHB-Lite, on hclk
[[timing.port]]
name = "ahb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# two loads and one store accepted every cycle, from the workload run
[[goal]]
figure = "bench_accesses_per_cycle"
min = 3.0

# one fill beat every cycle across the eight banks
[[goal]]
figure = "bench_fill_beats_per_cycle"
min = 1.0

# cycles from the edge that accepts a load to the edge at which the core samples its hit data
[[goal]]
figure = "bench_load_hit_latency"
max = 7

# outline at RTL freeze: two rows of four banks at 54% utilization, 12 um channels and spine,
# the two hubs and the north and south margins, about 2:1
[[goal]]
figure = "die_area_um2"
max = 200000
