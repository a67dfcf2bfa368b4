include = "signoff/dbc_bank16.limits.toml"
design = "designs/dbc_bank16.json"

[files]
synth = "build/synth/dbc_bank16/dbc_bank.v"
def = "build/flow_bank16/results/asap7/dbc_bank/base/6_final.def"
gds = "build/flow_bank16/results/asap7/dbc_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dbc_bank16.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbc_bank16.shift.sdc"]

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

[[timing.port]]
name = "req_valid"
modes = ["shift"]
input_ns = [0.045, 3.0]
driver = "OR5x1_ASAP7_75t_SL"

[[timing.port]]
name = "req_command"
modes = ["shift"]
input_ns = [0.045, 3.0]
driver = "OR5x1_ASAP7_75t_SL"

[[timing.port]]
name = "req_qlocal*"
modes = ["shift"]
input_ns = [0.055, 3.0]
driver = "AO221x1_ASAP7_75t_L"

[[timing.port]]
name = "req_ready"
modes = ["shift"]
output_ns = [0.005, 3.0]
load_ff = 47

[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.050, 3.0]
driver = "AO221x1_ASAP7_75t_L"

[[timing.port]]
name = "vrd_*"
modes = ["shift"]
output_ns = [-0.010, 3.0]
load_ff = 37

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
output_ns = [0.005, 3.0]
load_ff = 32

[[timing.port]]
name = "drn_ready"
modes = ["shift"]
input_ns = [0.005, 3.0]
driver = "INVx1_ASAP7_75t_L"

[[timing.port]]
name = "drn_*"
modes = ["shift"]
output_ns = [-0.070, 3.0]
load_ff = 32

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.045, 3.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "init_done"
modes = ["shift"]
output_ns = [-0.035, 3.0]
load_ff = 28

[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [-0.020, 3.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [-0.020, 3.0]
load_ff = 21

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "clk"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "req_valid"
modes = ["func"]
input_ns = [0.045, 0.475]
driver = "OR5x1_ASAP7_75t_SL"

[[timing.port]]
name = "req_command"
modes = ["func"]
input_ns = [0.045, 0.475]
driver = "OR5x1_ASAP7_75t_SL"

[[timing.port]]
name = "req_qlocal*"
modes = ["func"]
input_ns = [0.055, 0.595]
driver = "AO221x1_ASAP7_75t_L"

[[timing.port]]
name = "req_ready"
modes = ["func"]
output_ns = [0.005, 0.510]
load_ff = 47

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.050, 0.615]
driver = "AO221x1_ASAP7_75t_L"

[[timing.port]]
name = "vrd_*"
modes = ["func"]
output_ns = [-0.010, 0.520]
load_ff = 37

[[timing.port]]
name = "cmd_*"
modes = ["func"]
output_ns = [0.005, 0.475]
load_ff = 32

[[timing.port]]
name = "drn_ready"
modes = ["func"]
input_ns = [0.005, 0.230]
driver = "INVx1_ASAP7_75t_L"

[[timing.port]]
name = "drn_valid"
modes = ["func"]
output_ns = [-0.070, 0.330]
load_ff = 32

[[timing.port]]
name = "drn_*"
modes = ["func"]
output_ns = [-0.070, 0.255]
load_ff = 32

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.045, 0.480]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "init_done"
modes = ["func"]
output_ns = [-0.035, 0.490]
load_ff = 28

[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [-0.020, 0.400]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [-0.020, 0.535]
load_ff = 21

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# power and drop at the sustained rate: the window of 8,192 cycles in which the workload measures it
[power]
workload = "test=workload"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"
