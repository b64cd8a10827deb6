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
scheme = "synchroniser"
from = ["u_control.u_counters.counter_saturated"]
to = ["u_control.u_saturated_sync.*"]
reason = "STATUS.saturated: the core side's sticky flag into the fabric side through its two flops"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_counters.counter_snapshot*"]
reason = "counter snapshot, held by the core side while its acknowledge stands"

# POWER
# Each l1_bank instance counts with the power of the bank's own run, SRAMs included.
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans[0] tells SEQ from NONSEQ and BUSY from IDLE; the slave takes single transfers, answers SEQ as NONSEQ and BUSY as IDLE, so the bit changes nothing"

[power]
mode = "func"
workload = "test=workload"
# Feed points along the M9 strap under each bump pad, five a pad from one pad edge to the other, as
# flow/bump_sources.py writes them from the floorplan.
sources.VDD = [
  ["M9", 28.340, 13.900],
  ["M9", 28.340, 17.900],
  ["M9", 28.340, 21.900],
  ["M9", 28.340, 25.900],
  ["M9", 28.340, 29.900],
  ["M9", 28.340, 63.900],
  ["M9", 28.340, 67.900],
  ["M9", 28.340, 71.900],
  ["M9", 28.340, 75.900],
  ["M9", 28.340, 79.900],
  ["M9", 78.340, 13.900],
  ["M9", 78.340, 17.900],
  ["M9", 78.340, 21.900],
  ["M9", 78.340, 25.900],
  ["M9", 78.340, 29.900],
  ["M9", 78.340, 63.900],
  ["M9", 78.340, 67.900],
  ["M9", 78.340, 71.900],
  ["M9", 78.340, 75.900],
  ["M9", 78.340, 79.900],
  ["M9", 128.340, 13.900],
  ["M9", 128.340, 17.900],
  ["M9", 128.340, 21.900],
  ["M9", 128.340, 25.900],
  ["M9", 128.340, 29.900],
  ["M9", 128.340, 63.900],
  ["M9", 128.340, 67.900],
  ["M9", 128.340, 71.900],
  ["M9", 128.340, 75.900],
  ["M9", 128.340, 79.900],
  ["M9", 178.340, 13.900],
  ["M9", 178.340, 17.900],
  ["M9", 178.340, 21.900],
  ["M9", 178.340, 25.900],
  ["M9", 178.340, 29.900],
  ["M9", 178.340, 63.900],
  ["M9", 178.340, 67.900],
  ["M9", 178.340, 71.900],
  ["M9", 178.340, 75.900],
  ["M9", 178.340, 79.900],
  ["M9", 228.340, 13.900],
  ["M9", 228.340, 17.900],
  ["M9", 228.340, 21.900],
  ["M9", 228.340, 25.900],
  ["M9", 228.340, 29.900],
  ["M9", 228.340, 63.900],
  ["M9", 228.340, 67.900],
  ["M9", 228.340, 71.900],
  ["M9", 228.340, 75.900],
  ["M9", 228.340, 79.900],
  ["M9", 278.340, 13.900],
  ["M9", 278.340, 17.900],
  ["M9", 278.340, 21.900],
  ["M9", 278.340, 25.900],
  ["M9", 278.340, 29.900],
  ["M9", 278.340, 63.900],
  ["M9", 278.340, 67.900],
  ["M9", 278.340, 71.900],
  ["M9", 278.340, 75.900],
  ["M9", 278.340, 79.900],
  ["M9", 328.340, 13.900],
  ["M9", 328.340, 17.900],
  ["M9", 328.340, 21.900],
  ["M9", 328.340, 25.900],
  ["M9", 328.340, 29.900],
  ["M9", 328.340, 63.900],
  ["M9", 328.340, 67.900],
  ["M9", 328.340, 71.900],
  ["M9", 328.340, 75.900],
  ["M9", 328.340, 79.900],
  ["M9", 378.340, 13.900],
  ["M9", 378.340, 17.900],
  ["M9", 378.340, 21.900],
  ["M9", 378.340, 25.900],
  ["M9", 378.340, 29.900],
  ["M9", 378.340, 63.900],
  ["M9", 378.340, 67.900],
  ["M9", 378.340, 71.900],
  ["M9", 378.340, 75.900],
  ["M9", 378.340, 79.900],
  ["M9", 428.340, 13.900],
  ["M9", 428.340, 17.900],
  ["M9", 428.340, 21.900],
  ["M9", 428.340, 25.900],
  ["M9", 428.340, 29.900],
  ["M9", 428.340, 63.900],
  ["M9", 428.340, 67.900],
  ["M9", 428.340, 71.900],
  ["M9", 428.340, 75.900],
  ["M9", 428.340, 79.900],
]
sources.VSS = [
  ["M9", 53.340, 38.900],
  ["M9", 53.340, 42.900],
  ["M9", 53.340, 46.900],
  ["M9", 53.340, 50.900],
  ["M9", 53.340, 54.900],
  ["M9", 53.340, 88.900],
  ["M9", 53.340, 92.900],
  ["M9", 53.340, 96.900],
  ["M9", 53.340, 100.900],
  ["M9", 53.340, 104.900],
  ["M9", 103.340, 38.900],
  ["M9", 103.340, 42.900],
  ["M9", 103.340, 46.900],
  ["M9", 103.340, 50.900],
  ["M9", 103.340, 54.900],
  ["M9", 103.340, 88.900],
  ["M9", 103.340, 92.900],
  ["M9", 103.340, 96.900],
  ["M9", 103.340, 100.900],
  ["M9", 103.340, 104.900],
  ["M9", 153.340, 38.900],
  ["M9", 153.340, 42.900],
  ["M9", 153.340, 46.900],
  ["M9", 153.340, 50.900],
  ["M9", 153.340, 54.900],
  ["M9", 153.340, 88.900],
  ["M9", 153.340, 92.900],
  ["M9", 153.340, 96.900],
  ["M9", 153.340, 100.900],
  ["M9", 153.340, 104.900],
  ["M9", 203.340, 38.900],
  ["M9", 203.340, 42.900],
  ["M9", 203.340, 46.900],
  ["M9", 203.340, 50.900],
  ["M9", 203.340, 54.900],
  ["M9", 203.340, 88.900],
  ["M9", 203.340, 92.900],
  ["M9", 203.340, 96.900],
  ["M9", 203.340, 100.900],
  ["M9", 203.340, 104.900],
  ["M9", 253.340, 38.900],
  ["M9", 253.340, 42.900],
  ["M9", 253.340, 46.900],
  ["M9", 253.340, 50.900],
  ["M9", 253.340, 54.900],
  ["M9", 253.340, 88.900],
  ["M9", 253.340, 92.900],
  ["M9", 253.340, 96.900],
  ["M9", 253.340, 100.900],
  ["M9", 253.340, 104.900],
  ["M9", 303.340, 38.900],
  ["M9", 303.340, 42.900],
  ["M9", 303.340, 46.900],
  ["M9", 303.340, 50.900],
  ["M9", 303.340, 54.900],
  ["M9", 303.340, 88.900],
  ["M9", 303.340, 92.900],
  ["M9", 303.340, 96.900],
  ["M9", 303.340, 100.900],
  ["M9", 303.340, 104.900],
  ["M9", 353.340, 38.900],
  ["M9", 353.340, 42.900],
  ["M9", 353.340, 46.900],
  ["M9", 353.340, 50.900],
  ["M9", 353.340, 54.900],
  ["M9", 353.340, 88.900],
  ["M9", 353.340, 92.900],
  ["M9", 353.340, 96.900],
  ["M9", 353.340, 100.900],
  ["M9", 353.340, 104.900],
  ["M9", 403.340, 38.900],
  ["M9", 403.340, 42.900],
  ["M9", 403.340, 46.900],
  ["M9", 403.340, 50.900],
  ["M9", 403.340, 54.900],
  ["M9", 403.340, 88.900],
  ["M9", 403.340, 92.900],
  ["M9", 403.340, 96.900],
  ["M9", 403.340, 100.900],
  ["M9", 403.340, 104.900],
  ["M9", 453.340, 38.900],
  ["M9", 453.340, 42.900],
  ["M9", 453.340, 46.900],
  ["M9", 453.340, 50.900],
  ["M9", 453.340, 54.900],
  ["M9", 453.340, 88.900],
  ["M9", 453.340, 92.900],
  ["M9", 453.340, 96.900],
  ["M9", 453.340, 100.900],
  ["M9", 453.340, 104.900],
]

# FAULTS
# Planted faults in the clock gates of release 1.5, each a patch of the RTL that the bench must catch.
[[fault]]
patch = "tests/faults/gate_bank_access_narrow.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gate_rob_read_narrow.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gate_miss_entry_any.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gate_snapshot_first_only.patch"
fails = "bench"
