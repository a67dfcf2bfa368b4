include = "signoff/inkberry_dbc.limits.toml"
design = "designs/inkberry_dbc.json"

[files]
synth = "build/synth/inkberry_dbc/inkberry_dbc.v"
def = "build/top/results/asap7/inkberry_dbc/eco/6_final.def"
gds = "build/top/results/asap7/inkberry_dbc/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/inkberry_dbc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/inkberry_dbc.shift.sdc"]

[[macro]]
name = "dbc_bank"
lef = "build/views/dbc_bank/dbc_bank.lef"
gds = "build/flow_bank/results/asap7/dbc_bank/base/6_final.gds"
lib = { slow = "build/views/dbc_bank/dbc_bank_slow.lib", typical = "build/views/dbc_bank/dbc_bank_typical.lib", fast = "build/views/dbc_bank/dbc_bank_fast.lib" }
report = "build/signoff/dbc_bank/report.json"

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

[[allow]]
what = "constant_output"
names = ["egr_data[41]", "egr_data[42]", "egr_data[43]", "egr_data[44]", "egr_data[45]", "egr_data[46]", "egr_data[47]", "egr_data[48]", "egr_data[49]", "egr_data[50]", "egr_data[51]", "egr_data[52]", "egr_data[53]", "egr_data[54]", "egr_data[55]", "egr_data[56]", "egr_data[57]", "egr_data[58]", "egr_data[59]", "egr_data[60]", "egr_data[61]", "egr_data[62]", "egr_data[63]"]
reason = "bits 63:41 of the egress word are zero by its format in the specification"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_bank[*].u_bank.scan_in"]
modes = ["func"]
reason = "scan_en is held at 0 in the functional mode, so no scan flip-flop in a bank takes SI and scan_in is never captured there; the functional SDC cuts its setup check for that reason and the shift mode times it"

# power and drop at the sustained rate: the window of 8,192 cycles in which the workload measures it
[power]
workload = "test=workload"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"
# the chip's bumps, 50 um apart with the rails alternating, each fed at the M9 straps under its 16 um pad;
# written by scripts/feed_points.py from the routed DEF
sources.VDD = [["M9", 41.880, 27.010], ["M9", 52.680, 27.010], ["M9", 139.080, 27.010], ["M9", 149.880, 27.010], ["M9", 95.880, 77.010], ["M9", 41.880, 127.010], ["M9", 52.680, 127.010], ["M9", 139.080, 127.010], ["M9", 149.880, 127.010], ["M9", 95.880, 177.010], ["M9", 41.880, 227.010], ["M9", 52.680, 227.010], ["M9", 139.080, 227.010], ["M9", 149.880, 227.010], ["M9", 95.880, 277.010]]
sources.VSS = [["M9", 90.480, 27.010], ["M9", 101.280, 27.010], ["M9", 47.280, 77.010], ["M9", 144.480, 77.010], ["M9", 90.480, 127.010], ["M9", 101.280, 127.010], ["M9", 47.280, 177.010], ["M9", 144.480, 177.010], ["M9", 90.480, 227.010], ["M9", 101.280, 227.010], ["M9", 47.280, 277.010], ["M9", 144.480, 277.010]]

[[fault]]
patch = "tests/faults/drain_credit_extra.patch"
fails = "bench"
