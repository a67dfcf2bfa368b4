include = "signoff/inkberry_dbc16.limits.toml"
design = "designs/inkberry_dbc16.json"

[files]
synth = "build/synth/inkberry_dbc16/inkberry_dbc.v"
def = "build/top16/results/asap7/inkberry_dbc/eco/6_final.def"
gds = "build/top16/results/asap7/inkberry_dbc/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/inkberry_dbc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/inkberry_dbc.shift.sdc"]

[[macro]]
name = "dbc_bank"
lef = "build/views/dbc_bank16/dbc_bank.lef"
gds = "build/flow_bank16/results/asap7/dbc_bank/base/6_final.gds"
lib = { slow = "build/views/dbc_bank16/dbc_bank_slow.lib", typical = "build/views/dbc_bank16/dbc_bank_typical.lib", fast = "build/views/dbc_bank16/dbc_bank_fast.lib" }
report = "build/signoff/dbc_bank16/report.json"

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
# the chip's bumps, 5 x 7 at 50 um with the rails alternating, each pad fed along the M9 straps under it;
# written by scripts/feed_points.py from the routed DEF
sources.VDD = [["M9", 5.580, 18.635], ["M9", 5.580, 20.635], ["M9", 5.580, 22.635], ["M9", 5.580, 24.635], ["M9", 5.580, 26.635], ["M9", 5.580, 28.635], ["M9", 5.580, 30.635], ["M9", 5.580, 32.635], ["M9", 11.580, 18.635], ["M9", 11.580, 20.635], ["M9", 11.580, 22.635], ["M9", 11.580, 24.635], ["M9", 11.580, 26.635], ["M9", 11.580, 28.635], ["M9", 11.580, 30.635], ["M9", 11.580, 32.635], ["M9", 17.580, 18.635], ["M9", 17.580, 20.635], ["M9", 17.580, 22.635], ["M9", 17.580, 24.635], ["M9", 17.580, 26.635], ["M9", 17.580, 28.635], ["M9", 17.580, 30.635], ["M9", 17.580, 32.635], ["M9", 107.580, 18.635], ["M9", 107.580, 20.635], ["M9", 107.580, 22.635], ["M9", 107.580, 24.635], ["M9", 107.580, 26.635], ["M9", 107.580, 28.635], ["M9", 107.580, 30.635], ["M9", 107.580, 32.635], ["M9", 113.580, 18.635], ["M9", 113.580, 20.635], ["M9", 113.580, 22.635], ["M9", 113.580, 24.635], ["M9", 113.580, 26.635], ["M9", 113.580, 28.635], ["M9", 113.580, 30.635], ["M9", 113.580, 32.635], ["M9", 203.580, 18.635], ["M9", 203.580, 20.635], ["M9", 203.580, 22.635], ["M9", 203.580, 24.635], ["M9", 203.580, 26.635], ["M9", 203.580, 28.635], ["M9", 203.580, 30.635], ["M9", 203.580, 32.635], ["M9", 209.580, 18.635], ["M9", 209.580, 20.635], ["M9", 209.580, 22.635], ["M9", 209.580, 24.635], ["M9", 209.580, 26.635], ["M9", 209.580, 28.635], ["M9", 209.580, 30.635], ["M9", 209.580, 32.635], ["M9", 215.580, 18.635], ["M9", 215.580, 20.635], ["M9", 215.580, 22.635], ["M9", 215.580, 24.635], ["M9", 215.580, 26.635], ["M9", 215.580, 28.635], ["M9", 215.580, 30.635], ["M9", 215.580, 32.635], ["M9", 53.580, 68.635], ["M9", 53.580, 70.635], ["M9", 53.580, 72.635], ["M9", 53.580, 74.635], ["M9", 53.580, 76.635], ["M9", 53.580, 78.635], ["M9", 53.580, 80.635], ["M9", 53.580, 82.635], ["M9", 59.580, 68.635], ["M9", 59.580, 70.635], ["M9", 59.580, 72.635], ["M9", 59.580, 74.635], ["M9", 59.580, 76.635], ["M9", 59.580, 78.635], ["M9", 59.580, 80.635], ["M9", 59.580, 82.635], ["M9", 65.580, 68.635], ["M9", 65.580, 70.635], ["M9", 65.580, 72.635], ["M9", 65.580, 74.635], ["M9", 65.580, 76.635], ["M9", 65.580, 78.635], ["M9", 65.580, 80.635], ["M9", 65.580, 82.635], ["M9", 155.580, 68.635], ["M9", 155.580, 70.635], ["M9", 155.580, 72.635], ["M9", 155.580, 74.635], ["M9", 155.580, 76.635], ["M9", 155.580, 78.635], ["M9", 155.580, 80.635], ["M9", 155.580, 82.635], ["M9", 161.580, 68.635], ["M9", 161.580, 70.635], ["M9", 161.580, 72.635], ["M9", 161.580, 74.635], ["M9", 161.580, 76.635], ["M9", 161.580, 78.635], ["M9", 161.580, 80.635], ["M9", 161.580, 82.635], ["M9", 167.580, 68.635], ["M9", 167.580, 70.635], ["M9", 167.580, 72.635], ["M9", 167.580, 74.635], ["M9", 167.580, 76.635], ["M9", 167.580, 78.635], ["M9", 167.580, 80.635], ["M9", 167.580, 82.635], ["M9", 5.580, 118.635], ["M9", 5.580, 120.635], ["M9", 5.580, 122.635], ["M9", 5.580, 124.635], ["M9", 5.580, 126.635], ["M9", 5.580, 128.635], ["M9", 5.580, 130.635], ["M9", 5.580, 132.635], ["M9", 11.580, 118.635], ["M9", 11.580, 120.635], ["M9", 11.580, 122.635], ["M9", 11.580, 124.635], ["M9", 11.580, 126.635], ["M9", 11.580, 128.635], ["M9", 11.580, 130.635], ["M9", 11.580, 132.635], ["M9", 17.580, 118.635], ["M9", 17.580, 120.635], ["M9", 17.580, 122.635], ["M9", 17.580, 124.635], ["M9", 17.580, 126.635], ["M9", 17.580, 128.635], ["M9", 17.580, 130.635], ["M9", 17.580, 132.635], ["M9", 107.580, 118.635], ["M9", 107.580, 120.635], ["M9", 107.580, 122.635], ["M9", 107.580, 124.635], ["M9", 107.580, 126.635], ["M9", 107.580, 128.635], ["M9", 107.580, 130.635], ["M9", 107.580, 132.635], ["M9", 113.580, 118.635], ["M9", 113.580, 120.635], ["M9", 113.580, 122.635], ["M9", 113.580, 124.635], ["M9", 113.580, 126.635], ["M9", 113.580, 128.635], ["M9", 113.580, 130.635], ["M9", 113.580, 132.635], ["M9", 203.580, 118.635], ["M9", 203.580, 120.635], ["M9", 203.580, 122.635], ["M9", 203.580, 124.635], ["M9", 203.580, 126.635], ["M9", 203.580, 128.635], ["M9", 203.580, 130.635], ["M9", 203.580, 132.635], ["M9", 209.580, 118.635], ["M9", 209.580, 120.635], ["M9", 209.580, 122.635], ["M9", 209.580, 124.635], ["M9", 209.580, 126.635], ["M9", 209.580, 128.635], ["M9", 209.580, 130.635], ["M9", 209.580, 132.635], ["M9", 215.580, 118.635], ["M9", 215.580, 120.635], ["M9", 215.580, 122.635], ["M9", 215.580, 124.635], ["M9", 215.580, 126.635], ["M9", 215.580, 128.635], ["M9", 215.580, 130.635], ["M9", 215.580, 132.635], ["M9", 53.580, 168.635], ["M9", 53.580, 170.635], ["M9", 53.580, 172.635], ["M9", 53.580, 174.635], ["M9", 53.580, 176.635], ["M9", 53.580, 178.635], ["M9", 53.580, 180.635], ["M9", 53.580, 182.635], ["M9", 59.580, 168.635], ["M9", 59.580, 170.635], ["M9", 59.580, 172.635], ["M9", 59.580, 174.635], ["M9", 59.580, 176.635], ["M9", 59.580, 178.635], ["M9", 59.580, 180.635], ["M9", 59.580, 182.635], ["M9", 65.580, 168.635], ["M9", 65.580, 170.635], ["M9", 65.580, 172.635], ["M9", 65.580, 174.635], ["M9", 65.580, 176.635], ["M9", 65.580, 178.635], ["M9", 65.580, 180.635], ["M9", 65.580, 182.635], ["M9", 155.580, 168.635], ["M9", 155.580, 170.635], ["M9", 155.580, 172.635], ["M9", 155.580, 174.635], ["M9", 155.580, 176.635], ["M9", 155.580, 178.635], ["M9", 155.580, 180.635], ["M9", 155.580, 182.635], ["M9", 161.580, 168.635], ["M9", 161.580, 170.635], ["M9", 161.580, 172.635], ["M9", 161.580, 174.635], ["M9", 161.580, 176.635], ["M9", 161.580, 178.635], ["M9", 161.580, 180.635], ["M9", 161.580, 182.635], ["M9", 167.580, 168.635], ["M9", 167.580, 170.635], ["M9", 167.580, 172.635], ["M9", 167.580, 174.635], ["M9", 167.580, 176.635], ["M9", 167.580, 178.635], ["M9", 167.580, 180.635], ["M9", 167.580, 182.635], ["M9", 5.580, 218.635], ["M9", 5.580, 220.635], ["M9", 5.580, 222.635], ["M9", 5.580, 224.635], ["M9", 5.580, 226.635], ["M9", 5.580, 228.635], ["M9", 5.580, 230.635], ["M9", 5.580, 232.635], ["M9", 11.580, 218.635], ["M9", 11.580, 220.635], ["M9", 11.580, 222.635], ["M9", 11.580, 224.635], ["M9", 11.580, 226.635], ["M9", 11.580, 228.635], ["M9", 11.580, 230.635], ["M9", 11.580, 232.635], ["M9", 17.580, 218.635], ["M9", 17.580, 220.635], ["M9", 17.580, 222.635], ["M9", 17.580, 224.635], ["M9", 17.580, 226.635], ["M9", 17.580, 228.635], ["M9", 17.580, 230.635], ["M9", 17.580, 232.635], ["M9", 107.580, 218.635], ["M9", 107.580, 220.635], ["M9", 107.580, 222.635], ["M9", 107.580, 224.635], ["M9", 107.580, 226.635], ["M9", 107.580, 228.635], ["M9", 107.580, 230.635], ["M9", 107.580, 232.635], ["M9", 113.580, 218.635], ["M9", 113.580, 220.635], ["M9", 113.580, 222.635], ["M9", 113.580, 224.635], ["M9", 113.580, 226.635], ["M9", 113.580, 228.635], ["M9", 113.580, 230.635], ["M9", 113.580, 232.635], ["M9", 203.580, 218.635], ["M9", 203.580, 220.635], ["M9", 203.580, 222.635], ["M9", 203.580, 224.635], ["M9", 203.580, 226.635], ["M9", 203.580, 228.635], ["M9", 203.580, 230.635], ["M9", 203.580, 232.635], ["M9", 209.580, 218.635], ["M9", 209.580, 220.635], ["M9", 209.580, 222.635], ["M9", 209.580, 224.635], ["M9", 209.580, 226.635], ["M9", 209.580, 228.635], ["M9", 209.580, 230.635], ["M9", 209.580, 232.635], ["M9", 215.580, 218.635], ["M9", 215.580, 220.635], ["M9", 215.580, 222.635], ["M9", 215.580, 224.635], ["M9", 215.580, 226.635], ["M9", 215.580, 228.635], ["M9", 215.580, 230.635], ["M9", 215.580, 232.635], ["M9", 53.580, 268.635], ["M9", 53.580, 270.635], ["M9", 53.580, 272.635], ["M9", 53.580, 274.635], ["M9", 53.580, 276.635], ["M9", 53.580, 278.635], ["M9", 53.580, 280.635], ["M9", 53.580, 282.635], ["M9", 59.580, 268.635], ["M9", 59.580, 270.635], ["M9", 59.580, 272.635], ["M9", 59.580, 274.635], ["M9", 59.580, 276.635], ["M9", 59.580, 278.635], ["M9", 59.580, 280.635], ["M9", 59.580, 282.635], ["M9", 65.580, 268.635], ["M9", 65.580, 270.635], ["M9", 65.580, 272.635], ["M9", 65.580, 274.635], ["M9", 65.580, 276.635], ["M9", 65.580, 278.635], ["M9", 65.580, 280.635], ["M9", 65.580, 282.635], ["M9", 155.580, 268.635], ["M9", 155.580, 270.635], ["M9", 155.580, 272.635], ["M9", 155.580, 274.635], ["M9", 155.580, 276.635], ["M9", 155.580, 278.635], ["M9", 155.580, 280.635], ["M9", 155.580, 282.635], ["M9", 161.580, 268.635], ["M9", 161.580, 270.635], ["M9", 161.580, 272.635], ["M9", 161.580, 274.635], ["M9", 161.580, 276.635], ["M9", 161.580, 278.635], ["M9", 161.580, 280.635], ["M9", 161.580, 282.635], ["M9", 167.580, 268.635], ["M9", 167.580, 270.635], ["M9", 167.580, 272.635], ["M9", 167.580, 274.635], ["M9", 167.580, 276.635], ["M9", 167.580, 278.635], ["M9", 167.580, 280.635], ["M9", 167.580, 282.635], ["M9", 5.580, 318.635], ["M9", 5.580, 320.635], ["M9", 5.580, 322.635], ["M9", 5.580, 324.635], ["M9", 5.580, 326.635], ["M9", 5.580, 328.635], ["M9", 5.580, 330.635], ["M9", 5.580, 332.635], ["M9", 11.580, 318.635], ["M9", 11.580, 320.635], ["M9", 11.580, 322.635], ["M9", 11.580, 324.635], ["M9", 11.580, 326.635], ["M9", 11.580, 328.635], ["M9", 11.580, 330.635], ["M9", 11.580, 332.635], ["M9", 17.580, 318.635], ["M9", 17.580, 320.635], ["M9", 17.580, 322.635], ["M9", 17.580, 324.635], ["M9", 17.580, 326.635], ["M9", 17.580, 328.635], ["M9", 17.580, 330.635], ["M9", 17.580, 332.635], ["M9", 107.580, 318.635], ["M9", 107.580, 320.635], ["M9", 107.580, 322.635], ["M9", 107.580, 324.635], ["M9", 107.580, 326.635], ["M9", 107.580, 328.635], ["M9", 107.580, 330.635], ["M9", 107.580, 332.635], ["M9", 113.580, 318.635], ["M9", 113.580, 320.635], ["M9", 113.580, 322.635], ["M9", 113.580, 324.635], ["M9", 113.580, 326.635], ["M9", 113.580, 328.635], ["M9", 113.580, 330.635], ["M9", 113.580, 332.635], ["M9", 203.580, 318.635], ["M9", 203.580, 320.635], ["M9", 203.580, 322.635], ["M9", 203.580, 324.635], ["M9", 203.580, 326.635], ["M9", 203.580, 328.635], ["M9", 203.580, 330.635], ["M9", 203.580, 332.635], ["M9", 209.580, 318.635], ["M9", 209.580, 320.635], ["M9", 209.580, 322.635], ["M9", 209.580, 324.635], ["M9", 209.580, 326.635], ["M9", 209.580, 328.635], ["M9", 209.580, 330.635], ["M9", 209.580, 332.635], ["M9", 215.580, 318.635], ["M9", 215.580, 320.635], ["M9", 215.580, 322.635], ["M9", 215.580, 324.635], ["M9", 215.580, 326.635], ["M9", 215.580, 328.635], ["M9", 215.580, 330.635], ["M9", 215.580, 332.635]]
sources.VSS = [["M9", 56.580, 18.635], ["M9", 56.580, 20.635], ["M9", 56.580, 22.635], ["M9", 56.580, 24.635], ["M9", 56.580, 26.635], ["M9", 56.580, 28.635], ["M9", 56.580, 30.635], ["M9", 56.580, 32.635], ["M9", 62.580, 18.635], ["M9", 62.580, 20.635], ["M9", 62.580, 22.635], ["M9", 62.580, 24.635], ["M9", 62.580, 26.635], ["M9", 62.580, 28.635], ["M9", 62.580, 30.635], ["M9", 62.580, 32.635], ["M9", 152.580, 18.635], ["M9", 152.580, 20.635], ["M9", 152.580, 22.635], ["M9", 152.580, 24.635], ["M9", 152.580, 26.635], ["M9", 152.580, 28.635], ["M9", 152.580, 30.635], ["M9", 152.580, 32.635], ["M9", 158.580, 18.635], ["M9", 158.580, 20.635], ["M9", 158.580, 22.635], ["M9", 158.580, 24.635], ["M9", 158.580, 26.635], ["M9", 158.580, 28.635], ["M9", 158.580, 30.635], ["M9", 158.580, 32.635], ["M9", 164.580, 18.635], ["M9", 164.580, 20.635], ["M9", 164.580, 22.635], ["M9", 164.580, 24.635], ["M9", 164.580, 26.635], ["M9", 164.580, 28.635], ["M9", 164.580, 30.635], ["M9", 164.580, 32.635], ["M9", 2.580, 68.635], ["M9", 2.580, 70.635], ["M9", 2.580, 72.635], ["M9", 2.580, 74.635], ["M9", 2.580, 76.635], ["M9", 2.580, 78.635], ["M9", 2.580, 80.635], ["M9", 2.580, 82.635], ["M9", 8.580, 68.635], ["M9", 8.580, 70.635], ["M9", 8.580, 72.635], ["M9", 8.580, 74.635], ["M9", 8.580, 76.635], ["M9", 8.580, 78.635], ["M9", 8.580, 80.635], ["M9", 8.580, 82.635], ["M9", 14.580, 68.635], ["M9", 14.580, 70.635], ["M9", 14.580, 72.635], ["M9", 14.580, 74.635], ["M9", 14.580, 76.635], ["M9", 14.580, 78.635], ["M9", 14.580, 80.635], ["M9", 14.580, 82.635], ["M9", 104.580, 68.635], ["M9", 104.580, 70.635], ["M9", 104.580, 72.635], ["M9", 104.580, 74.635], ["M9", 104.580, 76.635], ["M9", 104.580, 78.635], ["M9", 104.580, 80.635], ["M9", 104.580, 82.635], ["M9", 110.580, 68.635], ["M9", 110.580, 70.635], ["M9", 110.580, 72.635], ["M9", 110.580, 74.635], ["M9", 110.580, 76.635], ["M9", 110.580, 78.635], ["M9", 110.580, 80.635], ["M9", 110.580, 82.635], ["M9", 116.580, 68.635], ["M9", 116.580, 70.635], ["M9", 116.580, 72.635], ["M9", 116.580, 74.635], ["M9", 116.580, 76.635], ["M9", 116.580, 78.635], ["M9", 116.580, 80.635], ["M9", 116.580, 82.635], ["M9", 206.580, 68.635], ["M9", 206.580, 70.635], ["M9", 206.580, 72.635], ["M9", 206.580, 74.635], ["M9", 206.580, 76.635], ["M9", 206.580, 78.635], ["M9", 206.580, 80.635], ["M9", 206.580, 82.635], ["M9", 212.580, 68.635], ["M9", 212.580, 70.635], ["M9", 212.580, 72.635], ["M9", 212.580, 74.635], ["M9", 212.580, 76.635], ["M9", 212.580, 78.635], ["M9", 212.580, 80.635], ["M9", 212.580, 82.635], ["M9", 56.580, 118.635], ["M9", 56.580, 120.635], ["M9", 56.580, 122.635], ["M9", 56.580, 124.635], ["M9", 56.580, 126.635], ["M9", 56.580, 128.635], ["M9", 56.580, 130.635], ["M9", 56.580, 132.635], ["M9", 62.580, 118.635], ["M9", 62.580, 120.635], ["M9", 62.580, 122.635], ["M9", 62.580, 124.635], ["M9", 62.580, 126.635], ["M9", 62.580, 128.635], ["M9", 62.580, 130.635], ["M9", 62.580, 132.635], ["M9", 152.580, 118.635], ["M9", 152.580, 120.635], ["M9", 152.580, 122.635], ["M9", 152.580, 124.635], ["M9", 152.580, 126.635], ["M9", 152.580, 128.635], ["M9", 152.580, 130.635], ["M9", 152.580, 132.635], ["M9", 158.580, 118.635], ["M9", 158.580, 120.635], ["M9", 158.580, 122.635], ["M9", 158.580, 124.635], ["M9", 158.580, 126.635], ["M9", 158.580, 128.635], ["M9", 158.580, 130.635], ["M9", 158.580, 132.635], ["M9", 164.580, 118.635], ["M9", 164.580, 120.635], ["M9", 164.580, 122.635], ["M9", 164.580, 124.635], ["M9", 164.580, 126.635], ["M9", 164.580, 128.635], ["M9", 164.580, 130.635], ["M9", 164.580, 132.635], ["M9", 2.580, 168.635], ["M9", 2.580, 170.635], ["M9", 2.580, 172.635], ["M9", 2.580, 174.635], ["M9", 2.580, 176.635], ["M9", 2.580, 178.635], ["M9", 2.580, 180.635], ["M9", 2.580, 182.635], ["M9", 8.580, 168.635], ["M9", 8.580, 170.635], ["M9", 8.580, 172.635], ["M9", 8.580, 174.635], ["M9", 8.580, 176.635], ["M9", 8.580, 178.635], ["M9", 8.580, 180.635], ["M9", 8.580, 182.635], ["M9", 14.580, 168.635], ["M9", 14.580, 170.635], ["M9", 14.580, 172.635], ["M9", 14.580, 174.635], ["M9", 14.580, 176.635], ["M9", 14.580, 178.635], ["M9", 14.580, 180.635], ["M9", 14.580, 182.635], ["M9", 104.580, 168.635], ["M9", 104.580, 170.635], ["M9", 104.580, 172.635], ["M9", 104.580, 174.635], ["M9", 104.580, 176.635], ["M9", 104.580, 178.635], ["M9", 104.580, 180.635], ["M9", 104.580, 182.635], ["M9", 110.580, 168.635], ["M9", 110.580, 170.635], ["M9", 110.580, 172.635], ["M9", 110.580, 174.635], ["M9", 110.580, 176.635], ["M9", 110.580, 178.635], ["M9", 110.580, 180.635], ["M9", 110.580, 182.635], ["M9", 116.580, 168.635], ["M9", 116.580, 170.635], ["M9", 116.580, 172.635], ["M9", 116.580, 174.635], ["M9", 116.580, 176.635], ["M9", 116.580, 178.635], ["M9", 116.580, 180.635], ["M9", 116.580, 182.635], ["M9", 206.580, 168.635], ["M9", 206.580, 170.635], ["M9", 206.580, 172.635], ["M9", 206.580, 174.635], ["M9", 206.580, 176.635], ["M9", 206.580, 178.635], ["M9", 206.580, 180.635], ["M9", 206.580, 182.635], ["M9", 212.580, 168.635], ["M9", 212.580, 170.635], ["M9", 212.580, 172.635], ["M9", 212.580, 174.635], ["M9", 212.580, 176.635], ["M9", 212.580, 178.635], ["M9", 212.580, 180.635], ["M9", 212.580, 182.635], ["M9", 56.580, 218.635], ["M9", 56.580, 220.635], ["M9", 56.580, 222.635], ["M9", 56.580, 224.635], ["M9", 56.580, 226.635], ["M9", 56.580, 228.635], ["M9", 56.580, 230.635], ["M9", 56.580, 232.635], ["M9", 62.580, 218.635], ["M9", 62.580, 220.635], ["M9", 62.580, 222.635], ["M9", 62.580, 224.635], ["M9", 62.580, 226.635], ["M9", 62.580, 228.635], ["M9", 62.580, 230.635], ["M9", 62.580, 232.635], ["M9", 152.580, 218.635], ["M9", 152.580, 220.635], ["M9", 152.580, 222.635], ["M9", 152.580, 224.635], ["M9", 152.580, 226.635], ["M9", 152.580, 228.635], ["M9", 152.580, 230.635], ["M9", 152.580, 232.635], ["M9", 158.580, 218.635], ["M9", 158.580, 220.635], ["M9", 158.580, 222.635], ["M9", 158.580, 224.635], ["M9", 158.580, 226.635], ["M9", 158.580, 228.635], ["M9", 158.580, 230.635], ["M9", 158.580, 232.635], ["M9", 164.580, 218.635], ["M9", 164.580, 220.635], ["M9", 164.580, 222.635], ["M9", 164.580, 224.635], ["M9", 164.580, 226.635], ["M9", 164.580, 228.635], ["M9", 164.580, 230.635], ["M9", 164.580, 232.635], ["M9", 2.580, 268.635], ["M9", 2.580, 270.635], ["M9", 2.580, 272.635], ["M9", 2.580, 274.635], ["M9", 2.580, 276.635], ["M9", 2.580, 278.635], ["M9", 2.580, 280.635], ["M9", 2.580, 282.635], ["M9", 8.580, 268.635], ["M9", 8.580, 270.635], ["M9", 8.580, 272.635], ["M9", 8.580, 274.635], ["M9", 8.580, 276.635], ["M9", 8.580, 278.635], ["M9", 8.580, 280.635], ["M9", 8.580, 282.635], ["M9", 14.580, 268.635], ["M9", 14.580, 270.635], ["M9", 14.580, 272.635], ["M9", 14.580, 274.635], ["M9", 14.580, 276.635], ["M9", 14.580, 278.635], ["M9", 14.580, 280.635], ["M9", 14.580, 282.635], ["M9", 104.580, 268.635], ["M9", 104.580, 270.635], ["M9", 104.580, 272.635], ["M9", 104.580, 274.635], ["M9", 104.580, 276.635], ["M9", 104.580, 278.635], ["M9", 104.580, 280.635], ["M9", 104.580, 282.635], ["M9", 110.580, 268.635], ["M9", 110.580, 270.635], ["M9", 110.580, 272.635], ["M9", 110.580, 274.635], ["M9", 110.580, 276.635], ["M9", 110.580, 278.635], ["M9", 110.580, 280.635], ["M9", 110.580, 282.635], ["M9", 116.580, 268.635], ["M9", 116.580, 270.635], ["M9", 116.580, 272.635], ["M9", 116.580, 274.635], ["M9", 116.580, 276.635], ["M9", 116.580, 278.635], ["M9", 116.580, 280.635], ["M9", 116.580, 282.635], ["M9", 206.580, 268.635], ["M9", 206.580, 270.635], ["M9", 206.580, 272.635], ["M9", 206.580, 274.635], ["M9", 206.580, 276.635], ["M9", 206.580, 278.635], ["M9", 206.580, 280.635], ["M9", 206.580, 282.635], ["M9", 212.580, 268.635], ["M9", 212.580, 270.635], ["M9", 212.580, 272.635], ["M9", 212.580, 274.635], ["M9", 212.580, 276.635], ["M9", 212.580, 278.635], ["M9", 212.580, 280.635], ["M9", 212.580, 282.635], ["M9", 56.580, 318.635], ["M9", 56.580, 320.635], ["M9", 56.580, 322.635], ["M9", 56.580, 324.635], ["M9", 56.580, 326.635], ["M9", 56.580, 328.635], ["M9", 56.580, 330.635], ["M9", 56.580, 332.635], ["M9", 62.580, 318.635], ["M9", 62.580, 320.635], ["M9", 62.580, 322.635], ["M9", 62.580, 324.635], ["M9", 62.580, 326.635], ["M9", 62.580, 328.635], ["M9", 62.580, 330.635], ["M9", 62.580, 332.635], ["M9", 152.580, 318.635], ["M9", 152.580, 320.635], ["M9", 152.580, 322.635], ["M9", 152.580, 324.635], ["M9", 152.580, 326.635], ["M9", 152.580, 328.635], ["M9", 152.580, 330.635], ["M9", 152.580, 332.635], ["M9", 158.580, 318.635], ["M9", 158.580, 320.635], ["M9", 158.580, 322.635], ["M9", 158.580, 324.635], ["M9", 158.580, 326.635], ["M9", 158.580, 328.635], ["M9", 158.580, 330.635], ["M9", 158.580, 332.635], ["M9", 164.580, 318.635], ["M9", 164.580, 320.635], ["M9", 164.580, 322.635], ["M9", 164.580, 324.635], ["M9", 164.580, 326.635], ["M9", 164.580, 328.635], ["M9", 164.580, 330.635], ["M9", 164.580, 332.635]]

[[fault]]
patch = "tests/cases/drain_credit_extra.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/key_ram_short_close.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/picker_group_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/request_stage.patch"
fails = "bench"
