include = "signoff/espoo_tex.limits.toml"
design = "design.json"

[files]
synth = "build/espoo_tex/synth/espoo_tex.v"
def = "build/espoo_tex/final/espoo_tex.def"
gds = "build/espoo_tex/final/espoo_tex.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/espoo_tex_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/espoo_tex_shift.sdc"]

# PORT BUDGETS
# hresetn is synchronous to hclk and timed as an AHB input.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.25]

# Scan ports are timed in the functional mode too, once the chains are stitched.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# MACROS
[[macro]]
name = "l1_bank"
lef = "build/l1_bank/views/l1_bank.lef"
gds = "build/l1_bank/final/l1_bank.gds"
lib = { slow = "build/l1_bank/views/l1_bank_SS.lib", typical = "build/l1_bank/views/l1_bank_TT.lib", fast = "build/l1_bank/views/l1_bank_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops after the floorplan and stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_control.u_core_reset_sync.*"]
reason = "the fabric side's flag that the core domain is in reset, taken from the core reset pin"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset pin, asserted asynchronously and released through the reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_control.u_fabric_reset_sync.*"]
reason = "the core side's flag that the fabric is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_ahb.control[*"]
reason = "CTRL bits, quasi-static"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_ahb.invalidate_request*", "u_control.u_ahb.counter_request*"]
reason = "requests of the four-phase command and counter handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.invalidate_acknowledge_core*", "u_control.u_counters.counter_acknowledge*"]
reason = "acknowledges of the four-phase command and counter handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_ahb.counter_operation*", "u_control.u_ahb.counter_index*", "u_control.u_ahb.counter_write_data*"]
reason = "counter operation, index and write data, held by the fabric side while its request stands"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_counters.counter_snapshot*"]
reason = "counter snapshot, held by the core side while its acknowledge stands"

# POWER
# Each l1_bank instance counts with the power of the bank's own run, SRAMs included.
[power]
mode = "func"
workload = "test=workload"
