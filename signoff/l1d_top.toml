include = "signoff/l1d_top.limits.toml"
design = "design.json"

[files]
synth = "build/l1d_top/synth/l1d_top.v"
def = "build/l1d_top/l1d_top_placed.def"

[[mode]]
name = "func"
sdc = ["constraints/l1d_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1d_top/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/l1d_top/mbist.sdc"]

# Each mode file sets clk_period, hclk_period and scan_value and sources constraints/l1d_top/l1d_top.sdc
# (relative to the project root), which sources /opt/signoff/sdc.tcl for at_mean_arrival.

# The bank, hardened once and placed eight times
[[macro]]
name = "l1d_bank"
lef = "build/l1d_bank/abstract/l1d_bank.lef"
lib = { slow = "build/l1d_bank/abstract/l1d_bank_ss.lib", typical = "build/l1d_bank/abstract/l1d_bank_tt.lib", fast = "build/l1d_bank/abstract/l1d_bank_ff.lib" }
# gds = bank GDS once routed

# Scan flops are swapped in after the floorplan and stitched after the first global placement
# (flow/l1d_top/floorplan.tcl, scan_stitch.tcl): chains 32 to 35 hold the top's clk and hclk flops,
# chain 35 starts with the hclk flops and has one lockup latch (DLLx1, instance *_lockup) before its clk flops.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the top's four chains are added by the flow after synthesis"

# Asynchronous inputs (the SDC bounds both with set_max_delay -ignore_clock_latency and drops hold)
[[crossing]]
scheme = "reset"
from = ["rst_n", "trst_n"]
reason = "asserted without a clock, released through l1d_reset_sync (u_core_reset_sync on clk; u_south.u_tap_reset_sync on tck and u_south.u_start_reset_sync on clk)"
modes = ["func", "mbist"]

# Drivers and loads of every port, as the SDC sets them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# hresetn is released synchronously to hclk and timed like the AHB-Lite inputs
[[timing.port]]
name = "hresetn"
input_ns = [0.0, 1.1]

# TAP pins: the tester drives tms and tdi from the falling edge of tck and samples tdo half a period after it changes
[[timing.port]]
name = "tms"
input_ns = [0.0, 10.0]

[[timing.port]]
name = "tdi"
input_ns = [0.0, 10.0]

[[timing.port]]
name = "tdo"
output_ns = [0.0, 5.0]

# Scan ports take 30% of the core period on each side
[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.3528]

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.3528]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

# Functional ports keep their budgets in scan shift, where they carry no data
[[timing.port]]
name = "core_ld*"
modes = ["shift"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]

[[timing.port]]
name = "core_st*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "l2_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# Memories inside the bank
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/macros/fakeram_32x46.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]
