include = "signoff/l1_bank.limits.toml"
design = "designs/l1_bank.json"

[files]
synth = "build/l1_bank/synth/l1_bank.v"
def = "build/l1_bank/final/l1_bank.def"
gds = "build/l1_bank/final/l1_bank.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/l1_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/l1_bank_shift.sdc"]

# PORT BUDGETS
# Every bank port is one register from the boundary, so the spine side gets 60% of the period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.545]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops after the floorplan and stitched after global placement"

# POWER
[power]
mode = "func"
workload = "test=workload"
