include = "signoff/l1d_bank.limits.toml"
design = "designs/l1d_bank.json"

[files]
synth = "build/l1d_bank/synth/l1d_bank.v"
def = "build/l1d_bank/l1d_bank_final.def"
gds = "build/l1d_bank/l1d_bank_final.gds"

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
# the next request of a set against its FillAck on the bank's own port)
[[extra_bench]]
top = "l1d_bank_tb"
files = ["tb/l1d_bank_tb.sv"]
plusargs = ["+test=reset", "+test=zero_mask_store", "+test=fillack_then_request"]
