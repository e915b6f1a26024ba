include = "signoff/port_slice.limits.toml"
design = "designs/port_slice.json"

[vars]
build = "build/port_slice"

[files]
synth = "$build/synth/port_slice.v"
def = "$build/9_final.def"
gds = "$build/port_slice.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement, and the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_1"]
reason = "lockup latch where the chain of slice scan_in[1] passes from clk to cfg_clk"

# Power of the bench's workload run, with the slice fed over its M6 supply
# pins, where the top's M7 straps drop onto it.
[power]
mode = "func"
workload = "test=workload"

# Slice port budgets, derived in the floorplan note from the top's budgets,
# one station hop and the top's clock variation.
[[timing.port]]
name = "s_axi_*"
modes = ["func", "mbist"]
input_ns = [-0.04, 0.45]
output_ns = [-0.05, 0.47]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "cfg_*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.0]
output_ns = [-0.05, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# The spine side's least input delay is a station flop's clock-to-output and
# the least wire after it, less the skew allowed between the two.
[[timing.port]]
name = "r_in_*"
modes = ["func", "mbist"]
input_ns = [0.01, 0.4]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "b_in_*"
modes = ["func", "mbist"]
input_ns = [0.01, 0.4]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*_credit"
modes = ["func", "mbist"]
input_ns = [0.01, 0.4]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "w_release"
modes = ["func", "mbist"]
input_ns = [0.01, 0.4]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
modes = ["func", "mbist"]
input_ns = [0.01, 0.4]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "mbist_*"
modes = ["func", "mbist"]
input_ns = [0.01, 0.4]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ar_req_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.2]
output_ns = [-0.05, 0.42]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "aw_req_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.2]
output_ns = [-0.05, 0.42]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# The W bus leaves from the slice's west end, a slice's width from its station.
[[timing.port]]
name = "w_out_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.2]
output_ns = [-0.05, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Chain ends run to the top's east edge.
[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.2]
output_ns = [-0.05, 0.45]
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

# CLOCK-DOMAIN CROSSINGS
# Every crossing sits in the ring node: handshake levels through two-flop
# synchronizers, words held stable while their request is up, and the strap.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.refresh_request", "u_ring_node.ring_loaded", "u_ring_node.u_config_cdc.acknowledge", "u_ring_node.u_config_cdc.request", "u_ring_node.u_status_cdc.acknowledge", "u_ring_node.u_status_cdc.request", "u_ring_node.u_config_cdc.ping", "u_ring_node.u_config_cdc.echo", "u_ring_node.u_status_cdc.ping", "u_ring_node.u_status_cdc.echo"]
reason = "four-phase request and acknowledge levels, the settling ping and echo and the refresh and loaded levels, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_config_cdc.held_word"]
to = ["u_ring_node.u_config_cdc.dst_word"]
reason = "the configuration word is held from before the request rises until the core has captured it, through a ring reset too, and the core loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_status_cdc.held_word"]
to = ["u_ring_node.u_status_cdc.dst_word"]
reason = "the status word is held from before the request rises until the ring side has captured it, through a core reset too, and the ring side loads it only on the synchronized request"

[[crossing]]
scheme = "static"
from = ["slice_index"]
reason = "strap tied to a constant by the top"
