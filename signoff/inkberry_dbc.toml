include = "signoff/inkberry_dbc.limits.toml"
design = "designs/inkberry_dbc.json"

[files]
synth = "build/synth/inkberry_dbc/inkberry_dbc.v"
def = "build/top/results/asap7/inkberry_dbc/base/6_final.def"
gds = "build/top/results/asap7/inkberry_dbc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/inkberry_dbc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/inkberry_dbc.shift.sdc"]

[[macro]]
name = "dbc_bank"
lef = "build/views/dbc_bank/dbc_bank.lef"
gds = "build/views/dbc_bank/6_final.gds"
lib = { slow = "build/views/dbc_bank/dbc_bank_slow.lib", typical = "build/views/dbc_bank/dbc_bank_typical.lib", fast = "build/views/dbc_bank/dbc_bank_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL has the ports with outputs tied low"

# power and drop at the sustained rate: the window of 8,192 cycles in which the workload measures it
[power]
workload = "test=workload"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"

[[fault]]
patch = "tests/faults/drain_credit_extra.patch"
fails = "bench"
