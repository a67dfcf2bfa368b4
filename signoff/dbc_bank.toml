include = "signoff/dbc_bank.limits.toml"
design = "designs/dbc_bank.json"

[files]
synth = "build/bank/synth.v"
def = "build/bank/final.def"
gds = "build/bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dbc_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbc_bank.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL has the ports with outputs tied low"
