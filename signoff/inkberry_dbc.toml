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
# the chip's bumps, 50 um apart with the rails alternating, each pad fed along the M9 straps under it;
# written by scripts/feed_points.py from the routed DEF
sources.VDD = [["M9", 17.580, 20.010], ["M9", 17.580, 22.010], ["M9", 17.580, 24.010], ["M9", 17.580, 26.010], ["M9", 17.580, 28.010], ["M9", 17.580, 30.010], ["M9", 17.580, 32.010], ["M9", 17.580, 34.010], ["M9", 23.580, 20.010], ["M9", 23.580, 22.010], ["M9", 23.580, 24.010], ["M9", 23.580, 26.010], ["M9", 23.580, 28.010], ["M9", 23.580, 30.010], ["M9", 23.580, 32.010], ["M9", 23.580, 34.010], ["M9", 113.580, 20.010], ["M9", 113.580, 22.010], ["M9", 113.580, 24.010], ["M9", 113.580, 26.010], ["M9", 113.580, 28.010], ["M9", 113.580, 30.010], ["M9", 113.580, 32.010], ["M9", 113.580, 34.010], ["M9", 119.580, 20.010], ["M9", 119.580, 22.010], ["M9", 119.580, 24.010], ["M9", 119.580, 26.010], ["M9", 119.580, 28.010], ["M9", 119.580, 30.010], ["M9", 119.580, 32.010], ["M9", 119.580, 34.010], ["M9", 125.580, 20.010], ["M9", 125.580, 22.010], ["M9", 125.580, 24.010], ["M9", 125.580, 26.010], ["M9", 125.580, 28.010], ["M9", 125.580, 30.010], ["M9", 125.580, 32.010], ["M9", 125.580, 34.010], ["M9", 65.580, 70.010], ["M9", 65.580, 72.010], ["M9", 65.580, 74.010], ["M9", 65.580, 76.010], ["M9", 65.580, 78.010], ["M9", 65.580, 80.010], ["M9", 65.580, 82.010], ["M9", 65.580, 84.010], ["M9", 71.580, 70.010], ["M9", 71.580, 72.010], ["M9", 71.580, 74.010], ["M9", 71.580, 76.010], ["M9", 71.580, 78.010], ["M9", 71.580, 80.010], ["M9", 71.580, 82.010], ["M9", 71.580, 84.010], ["M9", 77.580, 70.010], ["M9", 77.580, 72.010], ["M9", 77.580, 74.010], ["M9", 77.580, 76.010], ["M9", 77.580, 78.010], ["M9", 77.580, 80.010], ["M9", 77.580, 82.010], ["M9", 77.580, 84.010], ["M9", 167.580, 70.010], ["M9", 167.580, 72.010], ["M9", 167.580, 74.010], ["M9", 167.580, 76.010], ["M9", 167.580, 78.010], ["M9", 167.580, 80.010], ["M9", 167.580, 82.010], ["M9", 167.580, 84.010], ["M9", 173.580, 70.010], ["M9", 173.580, 72.010], ["M9", 173.580, 74.010], ["M9", 173.580, 76.010], ["M9", 173.580, 78.010], ["M9", 173.580, 80.010], ["M9", 173.580, 82.010], ["M9", 173.580, 84.010], ["M9", 17.580, 120.010], ["M9", 17.580, 122.010], ["M9", 17.580, 124.010], ["M9", 17.580, 126.010], ["M9", 17.580, 128.010], ["M9", 17.580, 130.010], ["M9", 17.580, 132.010], ["M9", 17.580, 134.010], ["M9", 23.580, 120.010], ["M9", 23.580, 122.010], ["M9", 23.580, 124.010], ["M9", 23.580, 126.010], ["M9", 23.580, 128.010], ["M9", 23.580, 130.010], ["M9", 23.580, 132.010], ["M9", 23.580, 134.010], ["M9", 113.580, 120.010], ["M9", 113.580, 122.010], ["M9", 113.580, 124.010], ["M9", 113.580, 126.010], ["M9", 113.580, 128.010], ["M9", 113.580, 130.010], ["M9", 113.580, 132.010], ["M9", 113.580, 134.010], ["M9", 119.580, 120.010], ["M9", 119.580, 122.010], ["M9", 119.580, 124.010], ["M9", 119.580, 126.010], ["M9", 119.580, 128.010], ["M9", 119.580, 130.010], ["M9", 119.580, 132.010], ["M9", 119.580, 134.010], ["M9", 125.580, 120.010], ["M9", 125.580, 122.010], ["M9", 125.580, 124.010], ["M9", 125.580, 126.010], ["M9", 125.580, 128.010], ["M9", 125.580, 130.010], ["M9", 125.580, 132.010], ["M9", 125.580, 134.010], ["M9", 65.580, 170.010], ["M9", 65.580, 172.010], ["M9", 65.580, 174.010], ["M9", 65.580, 176.010], ["M9", 65.580, 178.010], ["M9", 65.580, 180.010], ["M9", 65.580, 182.010], ["M9", 65.580, 184.010], ["M9", 71.580, 170.010], ["M9", 71.580, 172.010], ["M9", 71.580, 174.010], ["M9", 71.580, 176.010], ["M9", 71.580, 178.010], ["M9", 71.580, 180.010], ["M9", 71.580, 182.010], ["M9", 71.580, 184.010], ["M9", 77.580, 170.010], ["M9", 77.580, 172.010], ["M9", 77.580, 174.010], ["M9", 77.580, 176.010], ["M9", 77.580, 178.010], ["M9", 77.580, 180.010], ["M9", 77.580, 182.010], ["M9", 77.580, 184.010], ["M9", 167.580, 170.010], ["M9", 167.580, 172.010], ["M9", 167.580, 174.010], ["M9", 167.580, 176.010], ["M9", 167.580, 178.010], ["M9", 167.580, 180.010], ["M9", 167.580, 182.010], ["M9", 167.580, 184.010], ["M9", 173.580, 170.010], ["M9", 173.580, 172.010], ["M9", 173.580, 174.010], ["M9", 173.580, 176.010], ["M9", 173.580, 178.010], ["M9", 173.580, 180.010], ["M9", 173.580, 182.010], ["M9", 173.580, 184.010], ["M9", 17.580, 220.010], ["M9", 17.580, 222.010], ["M9", 17.580, 224.010], ["M9", 17.580, 226.010], ["M9", 17.580, 228.010], ["M9", 17.580, 230.010], ["M9", 17.580, 232.010], ["M9", 17.580, 234.010], ["M9", 23.580, 220.010], ["M9", 23.580, 222.010], ["M9", 23.580, 224.010], ["M9", 23.580, 226.010], ["M9", 23.580, 228.010], ["M9", 23.580, 230.010], ["M9", 23.580, 232.010], ["M9", 23.580, 234.010], ["M9", 113.580, 220.010], ["M9", 113.580, 222.010], ["M9", 113.580, 224.010], ["M9", 113.580, 226.010], ["M9", 113.580, 228.010], ["M9", 113.580, 230.010], ["M9", 113.580, 232.010], ["M9", 113.580, 234.010], ["M9", 119.580, 220.010], ["M9", 119.580, 222.010], ["M9", 119.580, 224.010], ["M9", 119.580, 226.010], ["M9", 119.580, 228.010], ["M9", 119.580, 230.010], ["M9", 119.580, 232.010], ["M9", 119.580, 234.010], ["M9", 125.580, 220.010], ["M9", 125.580, 222.010], ["M9", 125.580, 224.010], ["M9", 125.580, 226.010], ["M9", 125.580, 228.010], ["M9", 125.580, 230.010], ["M9", 125.580, 232.010], ["M9", 125.580, 234.010], ["M9", 65.580, 270.010], ["M9", 65.580, 272.010], ["M9", 65.580, 274.010], ["M9", 65.580, 276.010], ["M9", 65.580, 278.010], ["M9", 65.580, 280.010], ["M9", 65.580, 282.010], ["M9", 65.580, 284.010], ["M9", 71.580, 270.010], ["M9", 71.580, 272.010], ["M9", 71.580, 274.010], ["M9", 71.580, 276.010], ["M9", 71.580, 278.010], ["M9", 71.580, 280.010], ["M9", 71.580, 282.010], ["M9", 71.580, 284.010], ["M9", 77.580, 270.010], ["M9", 77.580, 272.010], ["M9", 77.580, 274.010], ["M9", 77.580, 276.010], ["M9", 77.580, 278.010], ["M9", 77.580, 280.010], ["M9", 77.580, 282.010], ["M9", 77.580, 284.010], ["M9", 167.580, 270.010], ["M9", 167.580, 272.010], ["M9", 167.580, 274.010], ["M9", 167.580, 276.010], ["M9", 167.580, 278.010], ["M9", 167.580, 280.010], ["M9", 167.580, 282.010], ["M9", 167.580, 284.010], ["M9", 173.580, 270.010], ["M9", 173.580, 272.010], ["M9", 173.580, 274.010], ["M9", 173.580, 276.010], ["M9", 173.580, 278.010], ["M9", 173.580, 280.010], ["M9", 173.580, 282.010], ["M9", 173.580, 284.010]]
sources.VSS = [["M9", 62.580, 20.010], ["M9", 62.580, 22.010], ["M9", 62.580, 24.010], ["M9", 62.580, 26.010], ["M9", 62.580, 28.010], ["M9", 62.580, 30.010], ["M9", 62.580, 32.010], ["M9", 62.580, 34.010], ["M9", 68.580, 20.010], ["M9", 68.580, 22.010], ["M9", 68.580, 24.010], ["M9", 68.580, 26.010], ["M9", 68.580, 28.010], ["M9", 68.580, 30.010], ["M9", 68.580, 32.010], ["M9", 68.580, 34.010], ["M9", 74.580, 20.010], ["M9", 74.580, 22.010], ["M9", 74.580, 24.010], ["M9", 74.580, 26.010], ["M9", 74.580, 28.010], ["M9", 74.580, 30.010], ["M9", 74.580, 32.010], ["M9", 74.580, 34.010], ["M9", 164.580, 20.010], ["M9", 164.580, 22.010], ["M9", 164.580, 24.010], ["M9", 164.580, 26.010], ["M9", 164.580, 28.010], ["M9", 164.580, 30.010], ["M9", 164.580, 32.010], ["M9", 164.580, 34.010], ["M9", 170.580, 20.010], ["M9", 170.580, 22.010], ["M9", 170.580, 24.010], ["M9", 170.580, 26.010], ["M9", 170.580, 28.010], ["M9", 170.580, 30.010], ["M9", 170.580, 32.010], ["M9", 170.580, 34.010], ["M9", 176.580, 20.010], ["M9", 176.580, 22.010], ["M9", 176.580, 24.010], ["M9", 176.580, 26.010], ["M9", 176.580, 28.010], ["M9", 176.580, 30.010], ["M9", 176.580, 32.010], ["M9", 176.580, 34.010], ["M9", 14.580, 70.010], ["M9", 14.580, 72.010], ["M9", 14.580, 74.010], ["M9", 14.580, 76.010], ["M9", 14.580, 78.010], ["M9", 14.580, 80.010], ["M9", 14.580, 82.010], ["M9", 14.580, 84.010], ["M9", 20.580, 70.010], ["M9", 20.580, 72.010], ["M9", 20.580, 74.010], ["M9", 20.580, 76.010], ["M9", 20.580, 78.010], ["M9", 20.580, 80.010], ["M9", 20.580, 82.010], ["M9", 20.580, 84.010], ["M9", 26.580, 70.010], ["M9", 26.580, 72.010], ["M9", 26.580, 74.010], ["M9", 26.580, 76.010], ["M9", 26.580, 78.010], ["M9", 26.580, 80.010], ["M9", 26.580, 82.010], ["M9", 26.580, 84.010], ["M9", 116.580, 70.010], ["M9", 116.580, 72.010], ["M9", 116.580, 74.010], ["M9", 116.580, 76.010], ["M9", 116.580, 78.010], ["M9", 116.580, 80.010], ["M9", 116.580, 82.010], ["M9", 116.580, 84.010], ["M9", 122.580, 70.010], ["M9", 122.580, 72.010], ["M9", 122.580, 74.010], ["M9", 122.580, 76.010], ["M9", 122.580, 78.010], ["M9", 122.580, 80.010], ["M9", 122.580, 82.010], ["M9", 122.580, 84.010], ["M9", 62.580, 120.010], ["M9", 62.580, 122.010], ["M9", 62.580, 124.010], ["M9", 62.580, 126.010], ["M9", 62.580, 128.010], ["M9", 62.580, 130.010], ["M9", 62.580, 132.010], ["M9", 62.580, 134.010], ["M9", 68.580, 120.010], ["M9", 68.580, 122.010], ["M9", 68.580, 124.010], ["M9", 68.580, 126.010], ["M9", 68.580, 128.010], ["M9", 68.580, 130.010], ["M9", 68.580, 132.010], ["M9", 68.580, 134.010], ["M9", 74.580, 120.010], ["M9", 74.580, 122.010], ["M9", 74.580, 124.010], ["M9", 74.580, 126.010], ["M9", 74.580, 128.010], ["M9", 74.580, 130.010], ["M9", 74.580, 132.010], ["M9", 74.580, 134.010], ["M9", 164.580, 120.010], ["M9", 164.580, 122.010], ["M9", 164.580, 124.010], ["M9", 164.580, 126.010], ["M9", 164.580, 128.010], ["M9", 164.580, 130.010], ["M9", 164.580, 132.010], ["M9", 164.580, 134.010], ["M9", 170.580, 120.010], ["M9", 170.580, 122.010], ["M9", 170.580, 124.010], ["M9", 170.580, 126.010], ["M9", 170.580, 128.010], ["M9", 170.580, 130.010], ["M9", 170.580, 132.010], ["M9", 170.580, 134.010], ["M9", 176.580, 120.010], ["M9", 176.580, 122.010], ["M9", 176.580, 124.010], ["M9", 176.580, 126.010], ["M9", 176.580, 128.010], ["M9", 176.580, 130.010], ["M9", 176.580, 132.010], ["M9", 176.580, 134.010], ["M9", 14.580, 170.010], ["M9", 14.580, 172.010], ["M9", 14.580, 174.010], ["M9", 14.580, 176.010], ["M9", 14.580, 178.010], ["M9", 14.580, 180.010], ["M9", 14.580, 182.010], ["M9", 14.580, 184.010], ["M9", 20.580, 170.010], ["M9", 20.580, 172.010], ["M9", 20.580, 174.010], ["M9", 20.580, 176.010], ["M9", 20.580, 178.010], ["M9", 20.580, 180.010], ["M9", 20.580, 182.010], ["M9", 20.580, 184.010], ["M9", 26.580, 170.010], ["M9", 26.580, 172.010], ["M9", 26.580, 174.010], ["M9", 26.580, 176.010], ["M9", 26.580, 178.010], ["M9", 26.580, 180.010], ["M9", 26.580, 182.010], ["M9", 26.580, 184.010], ["M9", 116.580, 170.010], ["M9", 116.580, 172.010], ["M9", 116.580, 174.010], ["M9", 116.580, 176.010], ["M9", 116.580, 178.010], ["M9", 116.580, 180.010], ["M9", 116.580, 182.010], ["M9", 116.580, 184.010], ["M9", 122.580, 170.010], ["M9", 122.580, 172.010], ["M9", 122.580, 174.010], ["M9", 122.580, 176.010], ["M9", 122.580, 178.010], ["M9", 122.580, 180.010], ["M9", 122.580, 182.010], ["M9", 122.580, 184.010], ["M9", 62.580, 220.010], ["M9", 62.580, 222.010], ["M9", 62.580, 224.010], ["M9", 62.580, 226.010], ["M9", 62.580, 228.010], ["M9", 62.580, 230.010], ["M9", 62.580, 232.010], ["M9", 62.580, 234.010], ["M9", 68.580, 220.010], ["M9", 68.580, 222.010], ["M9", 68.580, 224.010], ["M9", 68.580, 226.010], ["M9", 68.580, 228.010], ["M9", 68.580, 230.010], ["M9", 68.580, 232.010], ["M9", 68.580, 234.010], ["M9", 74.580, 220.010], ["M9", 74.580, 222.010], ["M9", 74.580, 224.010], ["M9", 74.580, 226.010], ["M9", 74.580, 228.010], ["M9", 74.580, 230.010], ["M9", 74.580, 232.010], ["M9", 74.580, 234.010], ["M9", 164.580, 220.010], ["M9", 164.580, 222.010], ["M9", 164.580, 224.010], ["M9", 164.580, 226.010], ["M9", 164.580, 228.010], ["M9", 164.580, 230.010], ["M9", 164.580, 232.010], ["M9", 164.580, 234.010], ["M9", 170.580, 220.010], ["M9", 170.580, 222.010], ["M9", 170.580, 224.010], ["M9", 170.580, 226.010], ["M9", 170.580, 228.010], ["M9", 170.580, 230.010], ["M9", 170.580, 232.010], ["M9", 170.580, 234.010], ["M9", 176.580, 220.010], ["M9", 176.580, 222.010], ["M9", 176.580, 224.010], ["M9", 176.580, 226.010], ["M9", 176.580, 228.010], ["M9", 176.580, 230.010], ["M9", 176.580, 232.010], ["M9", 176.580, 234.010], ["M9", 14.580, 270.010], ["M9", 14.580, 272.010], ["M9", 14.580, 274.010], ["M9", 14.580, 276.010], ["M9", 14.580, 278.010], ["M9", 14.580, 280.010], ["M9", 14.580, 282.010], ["M9", 14.580, 284.010], ["M9", 20.580, 270.010], ["M9", 20.580, 272.010], ["M9", 20.580, 274.010], ["M9", 20.580, 276.010], ["M9", 20.580, 278.010], ["M9", 20.580, 280.010], ["M9", 20.580, 282.010], ["M9", 20.580, 284.010], ["M9", 26.580, 270.010], ["M9", 26.580, 272.010], ["M9", 26.580, 274.010], ["M9", 26.580, 276.010], ["M9", 26.580, 278.010], ["M9", 26.580, 280.010], ["M9", 26.580, 282.010], ["M9", 26.580, 284.010], ["M9", 116.580, 270.010], ["M9", 116.580, 272.010], ["M9", 116.580, 274.010], ["M9", 116.580, 276.010], ["M9", 116.580, 278.010], ["M9", 116.580, 280.010], ["M9", 116.580, 282.010], ["M9", 116.580, 284.010], ["M9", 122.580, 270.010], ["M9", 122.580, 272.010], ["M9", 122.580, 274.010], ["M9", 122.580, 276.010], ["M9", 122.580, 278.010], ["M9", 122.580, 280.010], ["M9", 122.580, 282.010], ["M9", 122.580, 284.010]]

[[fault]]
patch = "tests/cases/drain_credit_extra.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/key_ram_short_close.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/picker_group_late.patch"
fails = "bench"
