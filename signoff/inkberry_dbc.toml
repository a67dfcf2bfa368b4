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
