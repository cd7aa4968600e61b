# The bank ECO on the routed 1.0 bank (flow/l1d_bank_eco/eco.tcl): the fill merge holds at its last read while
# the end slot is taken. The same locked limits as the 1.0 bank.
include = "signoff/l1d_bank.limits.toml"
design = "eco/l1d_bank_eco.json"

[files]
synth = "build/l1d_bank_eco/synth/l1d_bank.v"
def = "build/l1d_bank_eco/l1d_bank_final.def"
gds = "build/l1d_bank_eco/l1d_bank_final.gds"

# Against the routed 1.0 bank. Signals and straps share every routing layer of the bank, so no layer is held here;
# the grid is held by the grid, ir and lvs checks.
[frozen]
start = "build/l1d_bank/l1d_bank_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Cells added, removed and resized together, at most 1% of the released bank's 18,814 instances
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized"
max = 188

# No cell of the released bank moves unless it is resized
[[goal]]
figure = "eco_cells_moved_not_resized"
value = "cells_moved - cells_resized"
max = 0

# Modes
[[mode]]
name = "func"
sdc = ["constraints/l1d_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1d_bank/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/l1d_bank/mbist.sdc"]

# Port budgets, derived from the top's pipeline in the bank budgets page. The functional inputs come from hub
# registers over 100 um of bus or more; the reset and scan inputs keep the shorter minimum of 40 ps.
[[timing.port]]
name = "*"
input_ns = [0.080, 0.600]
output_ns = [0.000, 0.760]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = "rst_n"
input_ns = [0.040, 0.600]

[[timing.port]]
name = "scan_en"
input_ns = [0.040, 0.600]

[[timing.port]]
name = "scan_in*"
input_ns = [0.040, 0.600]

# Macros
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/macros/fakeram_32x46.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

# Ports
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the bank has no synchronizer or test multiplexer of its own; test_mode stays in the port list so that the bank has the specification's test interface"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after the first global placement; the RTL ties scan_out low"

# The bank alone, for port rules that the top's bench cannot reach (a fill_ready through reset, a zero-mask store,
# the next request of a set against its FillAck on the bank's own port, a merge held behind two waiting FillAcks)
[[extra_bench]]
top = "l1d_bank_tb"
files = ["build/l1d_top_rev2/src/tb/l1d_bank_tb.sv"]
plusargs = ["+test=reset", "+test=zero_mask_store", "+test=fillack_then_request", "+test=merge_hold"]

# The merge without the ECO's hold must fail the bench: merge_hold loses the stored word 7 in both testbenches
[[fault]]
patch = "tests/faults/merge_hold_dropped.patch"
fails = "bench"
