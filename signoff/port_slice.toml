include = "signoff/port_slice.limits.toml"
design = "designs/port_slice.json"

[vars]
build = "build/port_slice"

[files]
synth = "$build/synth/port_slice.v"
def = "$build/5_detail.def"

[[mode]]
name = "func"
sdc = ["constraints/port_slice_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/port_slice_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/port_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Slice port budgets, derived in the floorplan note from the top's budgets and
# one station hop.
[[timing.port]]
name = "s_axi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "cfg_*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
