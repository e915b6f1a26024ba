include = "signoff/lightship_axi.limits.toml"
design = "designs/lightship_axi.json"

[vars]
build = "build/lightship_axi"
slice = "build/port_slice"

[files]
synth = "$build/synth/lightship_axi.v"
def = "$build/9_final.def"
gds = "$build/lightship_axi.gds"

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
gds = "$slice/port_slice.gds"
lib = { slow = "$slice/abstract/port_slice_SS.lib", typical = "$slice/abstract/port_slice_TT.lib", fast = "$slice/abstract/port_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's six chains are stitched by location after global placement, and the RTL ties scan_out[29:24] low"

[[allow]]
what = "latch"
names = ["scan_lockup_27"]
reason = "lockup latch where the chain of scan_in[27] passes from clk to cfg_clk"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]",
  "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]"]
reason = "the equalizer issues subbursts of at most four beats, so the master port's upper length bits are zero"

# Power of the bench's workload run, fed at the bumps: 16 um pads on a 43.2 um
# grid, VDD and VSS in a checkerboard, with points along the M9 straps under
# each pad (flow/lightship_axi/bumps.py prints them from the layout).
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [
  ["M9", 8.832, 9.12],
  ["M9", 8.832, 15.12],
  ["M9", 8.832, 21.12],
  ["M9", 19.632, 9.12],
  ["M9", 19.632, 15.12],
  ["M9", 19.632, 21.12],
  ["M9", 95.232, 9.12],
  ["M9", 95.232, 15.12],
  ["M9", 95.232, 21.12],
  ["M9", 106.032, 9.12],
  ["M9", 106.032, 15.12],
  ["M9", 106.032, 21.12],
  ["M9", 181.632, 9.12],
  ["M9", 181.632, 15.12],
  ["M9", 181.632, 21.12],
  ["M9", 192.432, 9.12],
  ["M9", 192.432, 15.12],
  ["M9", 192.432, 21.12],
  ["M9", 268.032, 9.12],
  ["M9", 268.032, 15.12],
  ["M9", 268.032, 21.12],
  ["M9", 278.832, 9.12],
  ["M9", 278.832, 15.12],
  ["M9", 278.832, 21.12],
  ["M9", 354.432, 9.12],
  ["M9", 354.432, 15.12],
  ["M9", 354.432, 21.12],
  ["M9", 365.232, 9.12],
  ["M9", 365.232, 15.12],
  ["M9", 365.232, 21.12],
  ["M9", 440.832, 9.12],
  ["M9", 440.832, 15.12],
  ["M9", 440.832, 21.12],
  ["M9", 451.632, 9.12],
  ["M9", 451.632, 15.12],
  ["M9", 451.632, 21.12],
  ["M9", 527.232, 9.12],
  ["M9", 527.232, 15.12],
  ["M9", 527.232, 21.12],
  ["M9", 538.032, 9.12],
  ["M9", 538.032, 15.12],
  ["M9", 538.032, 21.12],
  ["M9", 613.632, 9.12],
  ["M9", 613.632, 15.12],
  ["M9", 613.632, 21.12],
  ["M9", 624.432, 9.12],
  ["M9", 624.432, 15.12],
  ["M9", 624.432, 21.12],
  ["M9", 700.032, 9.12],
  ["M9", 700.032, 15.12],
  ["M9", 700.032, 21.12],
  ["M9", 710.832, 9.12],
  ["M9", 710.832, 15.12],
  ["M9", 710.832, 21.12],
  ["M9", 52.032, 52.32],
  ["M9", 52.032, 58.32],
  ["M9", 52.032, 64.32],
  ["M9", 62.832, 52.32],
  ["M9", 62.832, 58.32],
  ["M9", 62.832, 64.32],
  ["M9", 138.432, 52.32],
  ["M9", 138.432, 58.32],
  ["M9", 138.432, 64.32],
  ["M9", 149.232, 52.32],
  ["M9", 149.232, 58.32],
  ["M9", 149.232, 64.32],
  ["M9", 224.832, 52.32],
  ["M9", 224.832, 58.32],
  ["M9", 224.832, 64.32],
  ["M9", 235.632, 52.32],
  ["M9", 235.632, 58.32],
  ["M9", 235.632, 64.32],
  ["M9", 311.232, 52.32],
  ["M9", 311.232, 58.32],
  ["M9", 311.232, 64.32],
  ["M9", 322.032, 52.32],
  ["M9", 322.032, 58.32],
  ["M9", 322.032, 64.32],
  ["M9", 397.632, 52.32],
  ["M9", 397.632, 58.32],
  ["M9", 397.632, 64.32],
  ["M9", 408.432, 52.32],
  ["M9", 408.432, 58.32],
  ["M9", 408.432, 64.32],
  ["M9", 484.032, 52.32],
  ["M9", 484.032, 58.32],
  ["M9", 484.032, 64.32],
  ["M9", 494.832, 52.32],
  ["M9", 494.832, 58.32],
  ["M9", 494.832, 64.32],
  ["M9", 570.432, 52.32],
  ["M9", 570.432, 58.32],
  ["M9", 570.432, 64.32],
  ["M9", 581.232, 52.32],
  ["M9", 581.232, 58.32],
  ["M9", 581.232, 64.32],
  ["M9", 656.832, 52.32],
  ["M9", 656.832, 58.32],
  ["M9", 656.832, 64.32],
  ["M9", 667.632, 52.32],
  ["M9", 667.632, 58.32],
  ["M9", 667.632, 64.32],
  ["M9", 8.832, 95.52],
  ["M9", 8.832, 101.52],
  ["M9", 8.832, 107.52],
  ["M9", 19.632, 95.52],
  ["M9", 19.632, 101.52],
  ["M9", 19.632, 107.52],
  ["M9", 95.232, 95.52],
  ["M9", 95.232, 101.52],
  ["M9", 95.232, 107.52],
  ["M9", 106.032, 95.52],
  ["M9", 106.032, 101.52],
  ["M9", 106.032, 107.52],
  ["M9", 181.632, 95.52],
  ["M9", 181.632, 101.52],
  ["M9", 181.632, 107.52],
  ["M9", 192.432, 95.52],
  ["M9", 192.432, 101.52],
  ["M9", 192.432, 107.52],
  ["M9", 268.032, 95.52],
  ["M9", 268.032, 101.52],
  ["M9", 268.032, 107.52],
  ["M9", 278.832, 95.52],
  ["M9", 278.832, 101.52],
  ["M9", 278.832, 107.52],
  ["M9", 354.432, 95.52],
  ["M9", 354.432, 101.52],
  ["M9", 354.432, 107.52],
  ["M9", 365.232, 95.52],
  ["M9", 365.232, 101.52],
  ["M9", 365.232, 107.52],
  ["M9", 440.832, 95.52],
  ["M9", 440.832, 101.52],
  ["M9", 440.832, 107.52],
  ["M9", 451.632, 95.52],
  ["M9", 451.632, 101.52],
  ["M9", 451.632, 107.52],
  ["M9", 527.232, 95.52],
  ["M9", 527.232, 101.52],
  ["M9", 527.232, 107.52],
  ["M9", 538.032, 95.52],
  ["M9", 538.032, 101.52],
  ["M9", 538.032, 107.52],
  ["M9", 613.632, 95.52],
  ["M9", 613.632, 101.52],
  ["M9", 613.632, 107.52],
  ["M9", 624.432, 95.52],
  ["M9", 624.432, 101.52],
  ["M9", 624.432, 107.52],
  ["M9", 700.032, 95.52],
  ["M9", 700.032, 101.52],
  ["M9", 700.032, 107.52],
  ["M9", 710.832, 95.52],
  ["M9", 710.832, 101.52],
  ["M9", 710.832, 107.52],
  ["M9", 52.032, 138.72],
  ["M9", 52.032, 144.72],
  ["M9", 52.032, 150.72],
  ["M9", 62.832, 138.72],
  ["M9", 62.832, 144.72],
  ["M9", 62.832, 150.72],
  ["M9", 138.432, 138.72],
  ["M9", 138.432, 144.72],
  ["M9", 138.432, 150.72],
  ["M9", 149.232, 138.72],
  ["M9", 149.232, 144.72],
  ["M9", 149.232, 150.72],
  ["M9", 224.832, 138.72],
  ["M9", 224.832, 144.72],
  ["M9", 224.832, 150.72],
  ["M9", 235.632, 138.72],
  ["M9", 235.632, 144.72],
  ["M9", 235.632, 150.72],
  ["M9", 311.232, 138.72],
  ["M9", 311.232, 144.72],
  ["M9", 311.232, 150.72],
  ["M9", 322.032, 138.72],
  ["M9", 322.032, 144.72],
  ["M9", 322.032, 150.72],
  ["M9", 397.632, 138.72],
  ["M9", 397.632, 144.72],
  ["M9", 397.632, 150.72],
  ["M9", 408.432, 138.72],
  ["M9", 408.432, 144.72],
  ["M9", 408.432, 150.72],
  ["M9", 484.032, 138.72],
  ["M9", 484.032, 144.72],
  ["M9", 484.032, 150.72],
  ["M9", 494.832, 138.72],
  ["M9", 494.832, 144.72],
  ["M9", 494.832, 150.72],
  ["M9", 570.432, 138.72],
  ["M9", 570.432, 144.72],
  ["M9", 570.432, 150.72],
  ["M9", 581.232, 138.72],
  ["M9", 581.232, 144.72],
  ["M9", 581.232, 150.72],
  ["M9", 656.832, 138.72],
  ["M9", 656.832, 144.72],
  ["M9", 656.832, 150.72],
  ["M9", 667.632, 138.72],
  ["M9", 667.632, 144.72],
  ["M9", 667.632, 150.72]
]
sources.VSS = [
  ["M9", 59.832, 9.12],
  ["M9", 59.832, 15.12],
  ["M9", 59.832, 21.12],
  ["M9", 146.232, 9.12],
  ["M9", 146.232, 15.12],
  ["M9", 146.232, 21.12],
  ["M9", 232.632, 9.12],
  ["M9", 232.632, 15.12],
  ["M9", 232.632, 21.12],
  ["M9", 319.032, 9.12],
  ["M9", 319.032, 15.12],
  ["M9", 319.032, 21.12],
  ["M9", 405.432, 9.12],
  ["M9", 405.432, 15.12],
  ["M9", 405.432, 21.12],
  ["M9", 491.832, 9.12],
  ["M9", 491.832, 15.12],
  ["M9", 491.832, 21.12],
  ["M9", 578.232, 9.12],
  ["M9", 578.232, 15.12],
  ["M9", 578.232, 21.12],
  ["M9", 664.632, 9.12],
  ["M9", 664.632, 15.12],
  ["M9", 664.632, 21.12],
  ["M9", 16.632, 52.32],
  ["M9", 16.632, 58.32],
  ["M9", 16.632, 64.32],
  ["M9", 103.032, 52.32],
  ["M9", 103.032, 58.32],
  ["M9", 103.032, 64.32],
  ["M9", 189.432, 52.32],
  ["M9", 189.432, 58.32],
  ["M9", 189.432, 64.32],
  ["M9", 275.832, 52.32],
  ["M9", 275.832, 58.32],
  ["M9", 275.832, 64.32],
  ["M9", 362.232, 52.32],
  ["M9", 362.232, 58.32],
  ["M9", 362.232, 64.32],
  ["M9", 448.632, 52.32],
  ["M9", 448.632, 58.32],
  ["M9", 448.632, 64.32],
  ["M9", 535.032, 52.32],
  ["M9", 535.032, 58.32],
  ["M9", 535.032, 64.32],
  ["M9", 621.432, 52.32],
  ["M9", 621.432, 58.32],
  ["M9", 621.432, 64.32],
  ["M9", 707.832, 52.32],
  ["M9", 707.832, 58.32],
  ["M9", 707.832, 64.32],
  ["M9", 59.832, 95.52],
  ["M9", 59.832, 101.52],
  ["M9", 59.832, 107.52],
  ["M9", 146.232, 95.52],
  ["M9", 146.232, 101.52],
  ["M9", 146.232, 107.52],
  ["M9", 232.632, 95.52],
  ["M9", 232.632, 101.52],
  ["M9", 232.632, 107.52],
  ["M9", 319.032, 95.52],
  ["M9", 319.032, 101.52],
  ["M9", 319.032, 107.52],
  ["M9", 405.432, 95.52],
  ["M9", 405.432, 101.52],
  ["M9", 405.432, 107.52],
  ["M9", 491.832, 95.52],
  ["M9", 491.832, 101.52],
  ["M9", 491.832, 107.52],
  ["M9", 578.232, 95.52],
  ["M9", 578.232, 101.52],
  ["M9", 578.232, 107.52],
  ["M9", 664.632, 95.52],
  ["M9", 664.632, 101.52],
  ["M9", 664.632, 107.52],
  ["M9", 16.632, 138.72],
  ["M9", 16.632, 144.72],
  ["M9", 16.632, 150.72],
  ["M9", 103.032, 138.72],
  ["M9", 103.032, 144.72],
  ["M9", 103.032, 150.72],
  ["M9", 189.432, 138.72],
  ["M9", 189.432, 144.72],
  ["M9", 189.432, 150.72],
  ["M9", 275.832, 138.72],
  ["M9", 275.832, 144.72],
  ["M9", 275.832, 150.72],
  ["M9", 362.232, 138.72],
  ["M9", 362.232, 144.72],
  ["M9", 362.232, 150.72],
  ["M9", 448.632, 138.72],
  ["M9", 448.632, 144.72],
  ["M9", 448.632, 150.72],
  ["M9", 535.032, 138.72],
  ["M9", 535.032, 144.72],
  ["M9", 535.032, 150.72],
  ["M9", 621.432, 138.72],
  ["M9", 621.432, 144.72],
  ["M9", 621.432, 150.72],
  ["M9", 707.832, 138.72],
  ["M9", 707.832, 144.72],
  ["M9", 707.832, 150.72]
]

# Ports that the specification's limits leave to the implementation. The test
# pins are static in func and mbist and get the master port's budget, but the
# scan ports keep the slices' 0.2 ns, since the top's western chains end over
# 500 um from their pins on the east edge. The resets are asynchronous and
# bounded by a maximum delay.
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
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

# CLOCK-DOMAIN CROSSINGS
# The top's own crossings: the reset synchronizers and the ring top node's
# handshakes and status word. Crossings inside the slices are judged at the
# slice's level.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.meta", "u_core_reset_sync.sync_rst_n"]
reason = "core reset pin into its synchronizer, asserted at once and released on clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.meta", "u_cfg_reset_sync.sync_rst_n"]
reason = "ring reset pin into its synchronizer, asserted at once and released on cfg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_top_node.start_acknowledge", "u_ring_top_node.start_request", "u_ring_top_node.u_status_cdc.acknowledge", "u_ring_top_node.u_status_cdc.request"]
reason = "four-phase request and acknowledge levels of the BIST start and the status word, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ring_top_node.u_status_cdc.held_word"]
to = ["u_ring_top_node.u_status_cdc.dst_word"]
reason = "the BIST status word is held from before the request rises until the acknowledge returns, and the ring side loads it only on the synchronized request"
