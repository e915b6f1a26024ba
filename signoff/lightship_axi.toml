include = "signoff/lightship_axi.limits.toml"
design = "designs/lightship_axi.json"

[vars]
build = "build/lightship_axi"
slice = "build/port_slice"

[files]
synth = "$build/synth/lightship_axi.v"
def = "$build/5_detail.def"

[[mode]]
name = "func"
sdc = ["constraints/lightship_axi_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lightship_axi_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lightship_axi_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "port_slice"
lef = "$slice/abstract/port_slice.lef"
gds = "$slice/final.gds"
lib = { slow = "$slice/abstract/port_slice_SS.lib", typical = "$slice/abstract/port_slice_TT.lib", fast = "$slice/abstract/port_slice_FF.lib" }

# Ports that the specification's limits leave to the implementation. The test
# pins are static in func and mbist and get the master port's budget; the
# resets are asynchronous and bounded by a maximum delay.
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*_mode"
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "mbist_en"
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*rst_n"
modes = ["func", "mbist"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*clk"
modes = ["func", "mbist"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
