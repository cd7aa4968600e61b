# Revision 2 of the top: the ECO on the routed 1.0 top (flow/l1d_top_rev2/eco.tcl), with the same locked limits,
# over the banks of the bank ECO
# The bump feed points are those of 1.0, whose grid the ECO keeps (make -f flow/l1d_top.mk l1d_top_bumps)
include = ["signoff/l1d_top.limits.toml", "signoff/l1d_top_bumps.toml"]
design = "eco/l1d_top_rev2.json"
# Every tool of a whole run gets three times its time-out, for the merged layout of all eight banks
patience = 3

[files]
synth = "build/l1d_top_rev2/synth/l1d_top.v"
def = "build/l1d_top_rev2/orfs/results/asap7/l1d_top/base/6_final.def"
gds = "build/l1d_top_rev2/orfs/results/asap7/l1d_top/base/6_final.gds"

# Against the routed 1.0 top. M8, M9 and the vias V7 and V8 carry only supply; M1 to M7 are shared by
# signals and straps, so the lower grid is held by the grid, ir and lvs checks instead.
[frozen]
start = "build/l1d_top/orfs/results/asap7/l1d_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
except = ["u_west_hub.port_closed_q*", "u_west_hub.event_store_stalls_q*", "u_south.u_regs.u_counters.store_stalls*"]
reason = "the 35 flops of revision 2 (the port closure and the stall event in the west hub, the stall event and the STORE_STALLS counter in the south strip) are new sinks of the clock tree, each on the leaf buffer nearest to it"

# Cells added, removed and resized together, at most 1% of the released top's 48,023 instances
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized"
max = 480

# No cell of the released top moves unless it is resized
[[goal]]
figure = "eco_cells_moved_not_resized"
value = "cells_moved - cells_resized"
max = 0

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

# The bank, hardened once and placed eight times: the bank ECO on the routed 1.0 bank, whose LEF abstract is the
# 1.0 bank's (signoff/l1d_bank_eco.toml, run into build/signoff_bank)
[[macro]]
name = "l1d_bank"
lef = "build/l1d_bank_eco/abstract/l1d_bank.lef"
lib = { slow = "build/l1d_bank_eco/abstract/l1d_bank_ss.lib", typical = "build/l1d_bank_eco/abstract/l1d_bank_tt.lib", fast = "build/l1d_bank_eco/abstract/l1d_bank_ff.lib" }
gds = "build/l1d_bank_eco/l1d_bank_final.gds"
report = "build/signoff_bank/report.json"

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

# Crossings between clk, hclk and tck inside the south strip
[[crossing]]
scheme = "synchroniser"
from = ["u_south.u_ahb.access_request", "u_south.u_mbist.done", "u_south.u_mbist.fail", "u_south.u_mbist.refused", "u_south.u_mbist.running", "u_south.u_mbist.status_request", "u_south.u_regs.drained_q", "u_south.u_regs.link_up_q", "u_south.u_regs.sweeping_q", "u_south.u_regs.u_access_receive.ack", "u_south.u_tap.start_request", "u_south.u_tap.status_ack"]
reason = "single-bit levels and handshake toggles, each into a two-stage l1d_sync of the receiving clock"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.second_stage"]
reason = "the synchronized core reset, read as STATUS bit 1 through a two-stage l1d_sync on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_south.u_mbist.status_hold"]
to = ["u_south.u_tap.status_mirror"]
reason = "status snapshot held while status_request toggles; the TAP loads it on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_south.u_ahb.access_index", "u_south.u_ahb.access_write", "u_south.u_ahb.access_write_bit"]
to = ["u_south.u_regs.u_access_receive.data_out"]
reason = "register access held while access_request is high; taken after the synchronized request has been high for three samples"

[[crossing]]
scheme = "qualified"
from = ["u_south.u_tap.start_command"]
to = ["u_south.u_mbist.u_start_receive.data_out"]
reason = "MBIST command held while start_request is high; taken after the synchronized request has been high for three samples"

[[crossing]]
scheme = "qualified"
from = ["u_south.u_regs.access_response"]
to = ["u_south.u_ahb.ahb_hrdata"]
reason = "read data held while the acknowledge is high; loaded into HRDATA after the synchronized acknowledge has settled"

# Structure
[[allow]]
what = "latch"
names = ["*_lockup"]
reason = "lockup latch added by the scan stitching where chain 35 passes from hclk to clk flops"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[1]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]", "core_ld0_addr[0]", "core_ld0_addr[1]", "core_ld0_addr[2]", "core_ld1_addr[0]", "core_ld1_addr[1]", "core_ld1_addr[2]", "core_st_addr[0]", "core_st_addr[1]", "core_st_addr[2]"]
reason = "AHB-Lite: only NONSEQ and SEQ matter (HTRANS[1]) and CONTROL has one writable bit; core accesses are 64-bit words, so the byte offset is not used"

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
